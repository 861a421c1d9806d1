// Port partition: four lanes, deskew, unpack and two conversion pipes.
// Lane words enter on their own rx_clk and leave the elastic buffers on
// core_clk at the release schedule. Pipe 0 converts the cells of lanes 0 and 1
// and pipe 1 those of lanes 2 and 3, and each hands one cell per cycle to the
// top with the BX parity.
module tcb_port #(
  parameter int EB_DEPTH = 24
) (
  input  logic        core_clk,
  input  logic        scan_clk,
  input  logic        rx_clk_0,
  input  logic        rx_clk_1,
  input  logic        rx_clk_2,
  input  logic        rx_clk_3,
  input  logic [31:0] lane_data_0,
  input  logic [31:0] lane_data_1,
  input  logic [31:0] lane_data_2,
  input  logic [31:0] lane_data_3,
  input  logic        lane_frame_0,
  input  logic        lane_frame_1,
  input  logic        lane_frame_2,
  input  logic        lane_frame_3,
  input  logic        rst,
  input  logic        bx_release,
  input  logic [3:0]  bx_tag,
  output logic [1:0]  cell_valid,
  output logic [1:0]  cell_bx_parity,
  output logic [47:0] cell_data,
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Clock roots
  logic       clk;
  logic [3:0] rx_clk_in;
  logic [3:0] rx_clk;

  assign rx_clk_in = {rx_clk_3, rx_clk_2, rx_clk_1, rx_clk_0};

  clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .test_mode(test_mode),
    .clk_out  (clk)
  );

  for (genvar l = 0; l < 4; l++) begin : g_rx_clock
    clock_mux u_rx_clock_mux (
      .clk_func (rx_clk_in[l]),
      .clk_test (scan_clk),
      .test_mode(test_mode),
      .clk_out  (rx_clk[l])
    );
  end

  // Timing inputs from the top. The root gates' enable registers take rst and
  // the release at the pins, a cycle ahead of the units.
  logic       rst_q;
  logic       release_early;
  logic       release_now;
  logic [3:0] expected_tag;
  logic       bx_parity;

  logic       bx_parity_d;
  logic       timing_enable;
  logic       timing_clk;

  assign release_early = bx_release && !rst;
  assign bx_parity_d = rst_q ? 1'b0 : (bx_parity ^ release_now);

  // These registers follow rst, bx_release and bx_tag, so their gate opens
  // when a pin differs from its register, and rst_q takes both edges of rst.
  assign timing_enable = rst || rst_q || bx_release || release_now || (bx_tag != expected_tag);

  clock_gate u_timing_gate (
    .clk        (clk),
    .enable     (timing_enable),
    .test_enable(scan_en),
    .gated_clk  (timing_clk)
  );

  always_ff @(posedge timing_clk) begin
    rst_q <= rst;
    release_now <= release_early;
    expected_tag <= bx_tag;
    bx_parity <= bx_parity_d;
  end

  // Configuration
  logic                  config_clk;
  logic [3:0]            lane_enable;
  logic [3:0]            lane_soft_reset;
  logic [3:0]            table_lane_write;
  logic [3:0]            table_group_select;
  logic [15:0]           table_column_select;
  logic [3:0]            gain_write;
  logic [9:0]            write_data;
  logic [6:0]            table_read_address;
  logic [1:0][8:0]       table_read_data;
  logic [3:0][9:0]       gain;
  logic [3:0]            lane_locked;
  logic [3:0]            lane_in_run;
  logic [3:0]            lane_in_reset;
  logic [3:0][3:0][15:0] counters;
  logic [3:0][7:0]       module_sum;

  port_regs u_regs (
    .clk                (clk),
    .rst                (rst_q),
    .rst_early          (rst),
    .scan_en            (scan_en),
    .config_clk         (config_clk),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_ready      (cfg_out_ready),
    .lane_enable        (lane_enable),
    .lane_soft_reset    (lane_soft_reset),
    .table_lane_write   (table_lane_write),
    .table_group_select (table_group_select),
    .table_column_select(table_column_select),
    .gain_write         (gain_write),
    .write_data         (write_data),
    .table_read_address (table_read_address),
    .lane_locked        (lane_locked),
    .lane_in_run        (lane_in_run),
    .lane_in_reset      (lane_in_reset),
    .counters           (counters),
    .module_sum         (module_sum),
    .table_read_data    (table_read_data),
    .gain               (gain)
  );

  // Lanes
  logic [3:0][31:0] lane_data;
  logic [3:0]       lane_frame;
  logic [3:0]       head_valid;
  logic [3:0][32:0] head_word;
  logic [3:0]       pop;

  assign lane_data = {lane_data_3, lane_data_2, lane_data_1, lane_data_0};
  assign lane_frame = {lane_frame_3, lane_frame_2, lane_frame_1, lane_frame_0};

  for (genvar l = 0; l < 4; l++) begin : g_lane
    lane_rx #(
      .EB_DEPTH(EB_DEPTH)
    ) u_lane_rx (
      .write_clk    (rx_clk[l]),
      .lane_data    (lane_data[l]),
      .lane_frame   (lane_frame[l]),
      .clk          (clk),
      .scan_en      (scan_en),
      .reset_request(rst_q || !lane_enable[l] || lane_soft_reset[l]),
      .pop          (pop[l]),
      .in_reset     (lane_in_reset[l]),
      .locked       (lane_locked[l]),
      .head_valid   (head_valid[l]),
      .head_word    (head_word[l])
    );
  end

  // Deskew and unpack
  logic [3:0]       take;
  logic [2:0]       word_index;
  logic             cell_slot_a;
  logic             cell_slot_b;
  logic [3:0][12:0] cell_a;
  logic [3:0][12:0] cell_b;
  logic [3:0]       load_a;
  logic [3:0]       load_b;
  logic [3:0]       load_window;
  logic [3:0]       load_window_next;

  lane_deskew u_deskew (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst_q),
    .rst_early    (rst),
    .release_now  (release_now),
    .expected_tag (expected_tag),
    .lane_in_reset(lane_in_reset),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .pop          (pop),
    .take         (take),
    .word_index   (word_index),
    .cell_slot_a  (cell_slot_a),
    .cell_slot_b  (cell_slot_b),
    .in_run       (lane_in_run),
    .counters     (counters)
  );

  frame_unpack u_unpack (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst             (rst_q),
    .rst_early       (rst),
    .release_now     (release_now),
    .release_early   (release_early),
    .cell_slot_a     (cell_slot_a),
    .cell_slot_b     (cell_slot_b),
    .take            (take),
    .word_index      (word_index),
    .head_word       (head_word),
    .cell_a          (cell_a),
    .cell_b          (cell_b),
    .load_a          (load_a),
    .load_b          (load_b),
    .load_window     (load_window),
    .load_window_next(load_window_next),
    .module_sum      (module_sum)
  );

  // Conversion pipes
  for (genvar p = 0; p < 2; p++) begin : g_pipe
    cell_convert u_convert (
      .clk                (clk),
      .config_clk         (config_clk),
      .scan_en            (scan_en),
      .rst                (rst_q),
      .rst_early          (rst),
      .bx_parity          (bx_parity),
      .cell_a             (cell_a[2*p +: 2]),
      .cell_b             (cell_b[2*p +: 2]),
      .load_a             (load_a[2*p +: 2]),
      .load_b             (load_b[2*p +: 2]),
      .load_window        (load_window[2*p +: 2]),
      .load_window_next   (load_window_next[2*p +: 2]),
      .table_lane_write   (table_lane_write[2*p +: 2]),
      .table_group_select (table_group_select),
      .table_column_select(table_column_select),
      .gain_write         (gain_write[2*p +: 2]),
      .write_data         (write_data),
      .table_read_address (table_read_address),
      .table_read_data    (table_read_data[p]),
      .gain               (gain[2*p +: 2]),
      .cell_valid         (cell_valid[p]),
      .cell_bx_parity     (cell_bx_parity[p]),
      .cell_data          (cell_data[24*p +: 24])
    );
  end

  // Scan chains are stitched in the layout flow
  assign scan_out = 4'd0;

  // Checks

  // Armed once rst has been seen at two edges in a row, since the registers
  // start unknown
  logic reset_previous = 1'b0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_previous <= rst_q;
    if (rst_q && reset_previous) begin
      checks_armed <= 1'b1;
    end
  end

  // No timing register would change while its gate is closed
  timing_held : assert property (
    @(posedge clk) disable iff (!checks_armed)
    !timing_enable |-> (rst_q == rst) && (release_now == release_early) && (expected_tag == bx_tag)
      && (bx_parity_d == bx_parity)
  );

endmodule
