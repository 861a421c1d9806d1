// Bassoon-TCB top: eight port partitions, the crossbar, 16 accumulator banks and the
// block's timing, configuration and histogram output.
module bassoon_tcb
  import tcb_pkg::*;
(
  input  logic         core_clk,
  input  logic         scan_clk,
  input  logic         rx_clk_0,
  input  logic         rx_clk_1,
  input  logic         rx_clk_2,
  input  logic         rx_clk_3,
  input  logic         rx_clk_4,
  input  logic         rx_clk_5,
  input  logic         rx_clk_6,
  input  logic         rx_clk_7,
  input  logic         rx_clk_8,
  input  logic         rx_clk_9,
  input  logic         rx_clk_10,
  input  logic         rx_clk_11,
  input  logic         rx_clk_12,
  input  logic         rx_clk_13,
  input  logic         rx_clk_14,
  input  logic         rx_clk_15,
  input  logic         rx_clk_16,
  input  logic         rx_clk_17,
  input  logic         rx_clk_18,
  input  logic         rx_clk_19,
  input  logic         rx_clk_20,
  input  logic         rx_clk_21,
  input  logic         rx_clk_22,
  input  logic         rx_clk_23,
  input  logic         rx_clk_24,
  input  logic         rx_clk_25,
  input  logic         rx_clk_26,
  input  logic         rx_clk_27,
  input  logic         rx_clk_28,
  input  logic         rx_clk_29,
  input  logic         rx_clk_30,
  input  logic         rx_clk_31,
  input  logic [31:0]  lane_data_0,
  input  logic         lane_frame_0,
  input  logic [31:0]  lane_data_1,
  input  logic         lane_frame_1,
  input  logic [31:0]  lane_data_2,
  input  logic         lane_frame_2,
  input  logic [31:0]  lane_data_3,
  input  logic         lane_frame_3,
  input  logic [31:0]  lane_data_4,
  input  logic         lane_frame_4,
  input  logic [31:0]  lane_data_5,
  input  logic         lane_frame_5,
  input  logic [31:0]  lane_data_6,
  input  logic         lane_frame_6,
  input  logic [31:0]  lane_data_7,
  input  logic         lane_frame_7,
  input  logic [31:0]  lane_data_8,
  input  logic         lane_frame_8,
  input  logic [31:0]  lane_data_9,
  input  logic         lane_frame_9,
  input  logic [31:0]  lane_data_10,
  input  logic         lane_frame_10,
  input  logic [31:0]  lane_data_11,
  input  logic         lane_frame_11,
  input  logic [31:0]  lane_data_12,
  input  logic         lane_frame_12,
  input  logic [31:0]  lane_data_13,
  input  logic         lane_frame_13,
  input  logic [31:0]  lane_data_14,
  input  logic         lane_frame_14,
  input  logic [31:0]  lane_data_15,
  input  logic         lane_frame_15,
  input  logic [31:0]  lane_data_16,
  input  logic         lane_frame_16,
  input  logic [31:0]  lane_data_17,
  input  logic         lane_frame_17,
  input  logic [31:0]  lane_data_18,
  input  logic         lane_frame_18,
  input  logic [31:0]  lane_data_19,
  input  logic         lane_frame_19,
  input  logic [31:0]  lane_data_20,
  input  logic         lane_frame_20,
  input  logic [31:0]  lane_data_21,
  input  logic         lane_frame_21,
  input  logic [31:0]  lane_data_22,
  input  logic         lane_frame_22,
  input  logic [31:0]  lane_data_23,
  input  logic         lane_frame_23,
  input  logic [31:0]  lane_data_24,
  input  logic         lane_frame_24,
  input  logic [31:0]  lane_data_25,
  input  logic         lane_frame_25,
  input  logic [31:0]  lane_data_26,
  input  logic         lane_frame_26,
  input  logic [31:0]  lane_data_27,
  input  logic         lane_frame_27,
  input  logic [31:0]  lane_data_28,
  input  logic         lane_frame_28,
  input  logic [31:0]  lane_data_29,
  input  logic         lane_frame_29,
  input  logic [31:0]  lane_data_30,
  input  logic         lane_frame_30,
  input  logic [31:0]  lane_data_31,
  input  logic         lane_frame_31,
  input  logic         rst,
  input  logic         bx_strobe,
  input  logic [31:0]  cfg_req_data,
  input  logic         cfg_req_valid,
  output logic         cfg_req_ready,
  output logic [31:0]  cfg_rsp_data,
  output logic         cfg_rsp_valid,
  input  logic         cfg_rsp_ready,
  output logic [255:0] hist_data,
  output logic [11:0]  hist_bx,
  output logic         hist_valid,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic clk;

  // Own clock root
  clock_mux u_clock_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .test_mode(test_mode),
    .clk_out  (clk)
  );

  // Timing
  localparam int COLUMNS = 4;

  logic                             rst_west;
  logic [OFFSET_BITS-1:0]           release_offset;
  logic                             release_offset_write;
  logic [BX_BITS-1:0]               bx_load;
  logic                             bx_load_write;
  logic [BX_BITS-1:0]               bx_last;
  logic [BX_BITS-1:0]               bx_count;
  logic [COUNTER_BITS-1:0]          bx_skipped;
  logic [COUNTER_BITS-1:0]          strobe_errors;
  logic [COLUMNS-1:0]               column_rst;
  logic [COLUMNS-1:0]               column_port_rst;
  logic [COLUMNS-1:0]               column_release;
  logic [COLUMNS-1:0][3:0]          column_tag;
  logic [COLUMNS-1:0][1:0]          column_live;
  logic [COLUMNS-1:0][1:0]          column_flush;
  logic [COLUMNS-1:0]               column_window_open;
  logic [COLUMNS-1:0]               column_window_parity;
  logic [COLUMNS-1:0]               column_readout_read;
  logic [COLUMNS-1:0]               column_readout_ram;
  logic [COLUMNS-1:0][ROW_BITS-1:0] column_readout_row;
  logic [COLUMNS-1:0]               column_readout_show;
  logic [BX_BITS-1:0]               hist_number;
  logic                             readout_ahead;
  logic                             show_ahead;

  bx_timing #(
    .COLUMNS(COLUMNS)
  ) u_bx_timing (
    .clk                      (clk),
    .rst                      (rst),
    .bx_strobe                (bx_strobe),
    .rst_west                 (rst_west),
    .release_offset           (release_offset),
    .release_offset_write     (release_offset_write),
    .bx_load                  (bx_load),
    .bx_load_write            (bx_load_write),
    .bx_last                  (bx_last),
    .bx_count                 (bx_count),
    .bx_skipped               (bx_skipped),
    .strobe_errors            (strobe_errors),
    .column_rst               (column_rst),
    .column_port_rst          (column_port_rst),
    .column_release           (column_release),
    .column_tag               (column_tag),
    .column_live              (column_live),
    .column_flush             (column_flush),
    .column_window_open       (column_window_open),
    .column_window_parity     (column_window_parity),
    .column_readout_read      (column_readout_read),
    .column_readout_ram       (column_readout_ram),
    .column_readout_row       (column_readout_row),
    .column_readout_show      (column_readout_show),
    .hist_number              (hist_number),
    .readout_ahead            (readout_ahead),
    .show_ahead               (show_ahead)
  );

  // Partition p and its two queues sit in column p mod 4, bank b in column b / 4
  logic [PARTITIONS-1:0]            port_rst;
  logic [PARTITIONS-1:0]            port_release;
  logic [PARTITIONS-1:0][3:0]       port_tag;
  logic [BANKS-1:0]                 bank_rst;
  logic [BANKS-1:0]                 bank_window_parity;
  logic [BANKS-1:0]                 bank_readout_read;
  logic [BANKS-1:0]                 bank_readout_ram;
  logic [BANKS-1:0][ROW_BITS-1:0]   bank_readout_row;
  logic [BANKS-1:0]                 bank_readout_show;

  always_comb begin
    for (int port = 0; port < PARTITIONS; port++) begin
      port_rst[port] = column_rst[port % COLUMNS];
      port_release[port] = column_release[port % COLUMNS];
      port_tag[port] = column_tag[port % COLUMNS];
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_rst[bank] = column_rst[bank / COLUMNS];
      bank_window_parity[bank] = column_window_parity[bank / COLUMNS];
      bank_readout_read[bank] = column_readout_read[bank / COLUMNS];
      bank_readout_ram[bank] = column_readout_ram[bank / COLUMNS];
      bank_readout_row[bank] = column_readout_row[bank / COLUMNS];
      bank_readout_show[bank] = column_readout_show[bank / COLUMNS];
    end
  end

  // Partitions
  logic [PARTITIONS-1:0][1:0]         cell_valid;
  logic [PARTITIONS-1:0][1:0]         cell_bx_parity;
  logic [PARTITIONS-1:0][47:0]        cell_data;
  logic [PARTITIONS:0][31:0]          ring_data;
  logic [PARTITIONS:0]                ring_valid;
  logic [PARTITIONS:0]                ring_ready;

  // Ring node 1
  tcb_port u_port_0 (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rx_clk_0      (rx_clk_0),
    .rx_clk_1      (rx_clk_1),
    .rx_clk_2      (rx_clk_2),
    .rx_clk_3      (rx_clk_3),
    .lane_data_0   (lane_data_0),
    .lane_data_1   (lane_data_1),
    .lane_data_2   (lane_data_2),
    .lane_data_3   (lane_data_3),
    .lane_frame_0  (lane_frame_0),
    .lane_frame_1  (lane_frame_1),
    .lane_frame_2  (lane_frame_2),
    .lane_frame_3  (lane_frame_3),
    .rst           (port_rst[0]),
    .bx_release    (port_release[0]),
    .bx_tag        (port_tag[0]),
    .cell_valid    (cell_valid[0]),
    .cell_bx_parity(cell_bx_parity[0]),
    .cell_data     (cell_data[0]),
    .cfg_in_data   (ring_data[0]),
    .cfg_in_valid  (ring_valid[0]),
    .cfg_in_ready  (ring_ready[0]),
    .cfg_out_data  (ring_data[1]),
    .cfg_out_valid (ring_valid[1]),
    .cfg_out_ready (ring_ready[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  // Ring node 2
  tcb_port u_port_1 (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rx_clk_0      (rx_clk_4),
    .rx_clk_1      (rx_clk_5),
    .rx_clk_2      (rx_clk_6),
    .rx_clk_3      (rx_clk_7),
    .lane_data_0   (lane_data_4),
    .lane_data_1   (lane_data_5),
    .lane_data_2   (lane_data_6),
    .lane_data_3   (lane_data_7),
    .lane_frame_0  (lane_frame_4),
    .lane_frame_1  (lane_frame_5),
    .lane_frame_2  (lane_frame_6),
    .lane_frame_3  (lane_frame_7),
    .rst           (port_rst[1]),
    .bx_release    (port_release[1]),
    .bx_tag        (port_tag[1]),
    .cell_valid    (cell_valid[1]),
    .cell_bx_parity(cell_bx_parity[1]),
    .cell_data     (cell_data[1]),
    .cfg_in_data   (ring_data[1]),
    .cfg_in_valid  (ring_valid[1]),
    .cfg_in_ready  (ring_ready[1]),
    .cfg_out_data  (ring_data[2]),
    .cfg_out_valid (ring_valid[2]),
    .cfg_out_ready (ring_ready[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  // Ring node 3
  tcb_port u_port_2 (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rx_clk_0      (rx_clk_8),
    .rx_clk_1      (rx_clk_9),
    .rx_clk_2      (rx_clk_10),
    .rx_clk_3      (rx_clk_11),
    .lane_data_0   (lane_data_8),
    .lane_data_1   (lane_data_9),
    .lane_data_2   (lane_data_10),
    .lane_data_3   (lane_data_11),
    .lane_frame_0  (lane_frame_8),
    .lane_frame_1  (lane_frame_9),
    .lane_frame_2  (lane_frame_10),
    .lane_frame_3  (lane_frame_11),
    .rst           (port_rst[2]),
    .bx_release    (port_release[2]),
    .bx_tag        (port_tag[2]),
    .cell_valid    (cell_valid[2]),
    .cell_bx_parity(cell_bx_parity[2]),
    .cell_data     (cell_data[2]),
    .cfg_in_data   (ring_data[2]),
    .cfg_in_valid  (ring_valid[2]),
    .cfg_in_ready  (ring_ready[2]),
    .cfg_out_data  (ring_data[3]),
    .cfg_out_valid (ring_valid[3]),
    .cfg_out_ready (ring_ready[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  // Ring node 4
  tcb_port u_port_3 (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rx_clk_0      (rx_clk_12),
    .rx_clk_1      (rx_clk_13),
    .rx_clk_2      (rx_clk_14),
    .rx_clk_3      (rx_clk_15),
    .lane_data_0   (lane_data_12),
    .lane_data_1   (lane_data_13),
    .lane_data_2   (lane_data_14),
    .lane_data_3   (lane_data_15),
    .lane_frame_0  (lane_frame_12),
    .lane_frame_1  (lane_frame_13),
    .lane_frame_2  (lane_frame_14),
    .lane_frame_3  (lane_frame_15),
    .rst           (port_rst[3]),
    .bx_release    (port_release[3]),
    .bx_tag        (port_tag[3]),
    .cell_valid    (cell_valid[3]),
    .cell_bx_parity(cell_bx_parity[3]),
    .cell_data     (cell_data[3]),
    .cfg_in_data   (ring_data[3]),
    .cfg_in_valid  (ring_valid[3]),
    .cfg_in_ready  (ring_ready[3]),
    .cfg_out_data  (ring_data[4]),
    .cfg_out_valid (ring_valid[4]),
    .cfg_out_ready (ring_ready[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // Ring node 8
  tcb_port u_port_4 (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rx_clk_0      (rx_clk_16),
    .rx_clk_1      (rx_clk_17),
    .rx_clk_2      (rx_clk_18),
    .rx_clk_3      (rx_clk_19),
    .lane_data_0   (lane_data_16),
    .lane_data_1   (lane_data_17),
    .lane_data_2   (lane_data_18),
    .lane_data_3   (lane_data_19),
    .lane_frame_0  (lane_frame_16),
    .lane_frame_1  (lane_frame_17),
    .lane_frame_2  (lane_frame_18),
    .lane_frame_3  (lane_frame_19),
    .rst           (port_rst[4]),
    .bx_release    (port_release[4]),
    .bx_tag        (port_tag[4]),
    .cell_valid    (cell_valid[4]),
    .cell_bx_parity(cell_bx_parity[4]),
    .cell_data     (cell_data[4]),
    .cfg_in_data   (ring_data[7]),
    .cfg_in_valid  (ring_valid[7]),
    .cfg_in_ready  (ring_ready[7]),
    .cfg_out_data  (ring_data[8]),
    .cfg_out_valid (ring_valid[8]),
    .cfg_out_ready (ring_ready[8]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // Ring node 7
  tcb_port u_port_5 (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rx_clk_0      (rx_clk_20),
    .rx_clk_1      (rx_clk_21),
    .rx_clk_2      (rx_clk_22),
    .rx_clk_3      (rx_clk_23),
    .lane_data_0   (lane_data_20),
    .lane_data_1   (lane_data_21),
    .lane_data_2   (lane_data_22),
    .lane_data_3   (lane_data_23),
    .lane_frame_0  (lane_frame_20),
    .lane_frame_1  (lane_frame_21),
    .lane_frame_2  (lane_frame_22),
    .lane_frame_3  (lane_frame_23),
    .rst           (port_rst[5]),
    .bx_release    (port_release[5]),
    .bx_tag        (port_tag[5]),
    .cell_valid    (cell_valid[5]),
    .cell_bx_parity(cell_bx_parity[5]),
    .cell_data     (cell_data[5]),
    .cfg_in_data   (ring_data[6]),
    .cfg_in_valid  (ring_valid[6]),
    .cfg_in_ready  (ring_ready[6]),
    .cfg_out_data  (ring_data[7]),
    .cfg_out_valid (ring_valid[7]),
    .cfg_out_ready (ring_ready[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  // Ring node 6
  tcb_port u_port_6 (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rx_clk_0      (rx_clk_24),
    .rx_clk_1      (rx_clk_25),
    .rx_clk_2      (rx_clk_26),
    .rx_clk_3      (rx_clk_27),
    .lane_data_0   (lane_data_24),
    .lane_data_1   (lane_data_25),
    .lane_data_2   (lane_data_26),
    .lane_data_3   (lane_data_27),
    .lane_frame_0  (lane_frame_24),
    .lane_frame_1  (lane_frame_25),
    .lane_frame_2  (lane_frame_26),
    .lane_frame_3  (lane_frame_27),
    .rst           (port_rst[6]),
    .bx_release    (port_release[6]),
    .bx_tag        (port_tag[6]),
    .cell_valid    (cell_valid[6]),
    .cell_bx_parity(cell_bx_parity[6]),
    .cell_data     (cell_data[6]),
    .cfg_in_data   (ring_data[5]),
    .cfg_in_valid  (ring_valid[5]),
    .cfg_in_ready  (ring_ready[5]),
    .cfg_out_data  (ring_data[6]),
    .cfg_out_valid (ring_valid[6]),
    .cfg_out_ready (ring_ready[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  // Ring node 5
  tcb_port u_port_7 (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rx_clk_0      (rx_clk_28),
    .rx_clk_1      (rx_clk_29),
    .rx_clk_2      (rx_clk_30),
    .rx_clk_3      (rx_clk_31),
    .lane_data_0   (lane_data_28),
    .lane_data_1   (lane_data_29),
    .lane_data_2   (lane_data_30),
    .lane_data_3   (lane_data_31),
    .lane_frame_0  (lane_frame_28),
    .lane_frame_1  (lane_frame_29),
    .lane_frame_2  (lane_frame_30),
    .lane_frame_3  (lane_frame_31),
    .rst           (port_rst[7]),
    .bx_release    (port_release[7]),
    .bx_tag        (port_tag[7]),
    .cell_valid    (cell_valid[7]),
    .cell_bx_parity(cell_bx_parity[7]),
    .cell_data     (cell_data[7]),
    .cfg_in_data   (ring_data[4]),
    .cfg_in_valid  (ring_valid[4]),
    .cfg_in_ready  (ring_ready[4]),
    .cfg_out_data  (ring_data[5]),
    .cfg_out_valid (ring_valid[5]),
    .cfg_out_ready (ring_ready[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // The top's own chains are stitched after placement
  logic unused_scan_in;

  assign scan_out[35:32] = '0;
  assign unused_scan_in = ^scan_in[35:32];

  // Configuration
  logic [BANKS-1:0][4:0] drop_count;
  logic [BANKS-1:0]      drop_active;

  cfg_hub u_cfg_hub (
    .clk                 (clk),
    .rst                 (rst_west),
    .rst_early           (rst),
    .scan_en             (scan_en),
    .cfg_req_data        (cfg_req_data),
    .cfg_req_valid       (cfg_req_valid),
    .cfg_req_ready       (cfg_req_ready),
    .cfg_rsp_data        (cfg_rsp_data),
    .cfg_rsp_valid       (cfg_rsp_valid),
    .cfg_rsp_ready       (cfg_rsp_ready),
    .ring_out_data       (ring_data[0]),
    .ring_out_valid      (ring_valid[0]),
    .ring_out_ready      (ring_ready[0]),
    .ring_in_data        (ring_data[PARTITIONS]),
    .ring_in_valid       (ring_valid[PARTITIONS]),
    .ring_in_ready       (ring_ready[PARTITIONS]),
    .release_offset      (release_offset),
    .release_offset_write(release_offset_write),
    .bx_load             (bx_load),
    .bx_load_write       (bx_load_write),
    .bx_last             (bx_last),
    .bx_count            (bx_count),
    .bx_skipped          (bx_skipped),
    .strobe_errors       (strobe_errors),
    .drop_count          (drop_count),
    .drop_active         (drop_active)
  );

  // Crossbar. Stream s of partition p is stream 2p + s.
  logic [STREAMS-1:0]                  queue_rst;
  logic [STREAMS-1:0]                  queue_port_rst;
  logic [STREAMS-1:0][1:0]             queue_live;
  logic [STREAMS-1:0][1:0]             queue_flush;
  logic [STREAMS-1:0]                  queue_window_open;
  logic [STREAMS-1:0]                  queue_window_parity;
  logic [BANKS-1:0]                    update_valid;
  logic [BANKS-1:0]                    update_ram;
  logic [BANKS-1:0][ROW_BITS-1:0]      update_row;
  logic [BANKS-1:0][ENERGY_BITS-1:0]   update_energy;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      queue_rst[stream] = column_rst[(stream / 2) % COLUMNS];
      queue_port_rst[stream] = column_port_rst[(stream / 2) % COLUMNS];
      queue_live[stream] = column_live[(stream / 2) % COLUMNS];
      queue_flush[stream] = column_flush[(stream / 2) % COLUMNS];
      queue_window_open[stream] = column_window_open[(stream / 2) % COLUMNS];
      queue_window_parity[stream] = column_window_parity[(stream / 2) % COLUMNS];
    end
  end

  // Bank group clock, for the update registers, the bank pipelines and their RAMs. The
  // gate sits at the clock's entry and sees the edge early, so its enable comes straight
  // from a register. A grant is registered, so the queues' busy registers, the grants and
  // the group's own state tell a cycle ahead whether the group will move. The register
  // holds the enable inverted, because the kit's flops have an inverting output only and
  // nothing may stand between it and the gate.
  logic                 bank_root_enable_inverted;
  logic                 bank_root_enable;
  logic                 bank_clk;
  logic [STREAMS-1:0]   queue_busy;
  logic [BANKS-1:0]     grant_any;
  logic [BANKS-1:0]     bank_busy;
  logic [BANKS-1:0]     bank_dirty_ahead;

  always_ff @(posedge clk) begin
    bank_root_enable_inverted <= !(rst_west || queue_busy != '0 || grant_any != '0 || bank_busy != '0
                                   || (readout_ahead && bank_dirty_ahead != '0));
  end

  assign bank_root_enable = !bank_root_enable_inverted;

  clock_gate u_bank_root_gate (
    .clk        (clk),
    .enable     (bank_root_enable),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  cell_xbar u_cell_xbar (
    .clk                (clk),
    .bank_clk           (bank_clk),
    .bank_enable        (bank_root_enable),
    .scan_en            (scan_en),
    .queue_rst          (queue_rst),
    .queue_port_rst     (queue_port_rst),
    .queue_live         (queue_live),
    .queue_flush        (queue_flush),
    .queue_window_open  (queue_window_open),
    .queue_window_parity(queue_window_parity),
    .cell_valid         (cell_valid),
    .cell_parity        (cell_bx_parity),
    .cell_data          (cell_data),
    .bank_rst           (bank_rst),
    .rst_ahead          (rst_west),
    .window_parity      (bank_window_parity),
    .update_valid       (update_valid),
    .update_ram         (update_ram),
    .update_row         (update_row),
    .update_energy      (update_energy),
    .drop_count         (drop_count),
    .drop_active        (drop_active),
    .queue_busy         (queue_busy),
    .grant_any          (grant_any)
  );

  // Accumulator banks, phi column b in bank b
  logic [BANKS-1:0][SUM_BITS-1:0] bank_word;
  logic [BANKS-1:0]               bank_load;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    hist_bank u_hist_bank (
      .clk          (clk),
      .bank_clk     (bank_clk),
      .bank_enable  (bank_root_enable),
      .rst          (bank_rst[bank]),
      .scan_en      (scan_en),
      .update_valid (update_valid[bank]),
      .update_ram   (update_ram[bank]),
      .update_row   (update_row[bank]),
      .update_energy(update_energy[bank]),
      .readout_read (bank_readout_read[bank]),
      .readout_ram  (bank_readout_ram[bank]),
      .readout_row  (bank_readout_row[bank]),
      .readout_show (bank_readout_show[bank]),
      .readout_word (bank_word[bank]),
      .readout_load (bank_load[bank]),
      .busy         (bank_busy[bank]),
      .dirty_ahead  (bank_dirty_ahead[bank])
    );
  end

  // Histogram output
  hist_out u_hist_out (
    .clk        (clk),
    .rst        (column_rst[COLUMNS-1]),
    .rst_ahead  (rst_west),
    .scan_en    (scan_en),
    .bank_word  (bank_word),
    .bank_load  (bank_load),
    .dirty_ahead(bank_dirty_ahead),
    .show       (column_readout_show[COLUMNS-1]),
    .show_ahead (show_ahead),
    .number     (hist_number),
    .hist_data  (hist_data),
    .hist_bx    (hist_bx),
    .hist_valid (hist_valid)
  );

endmodule
