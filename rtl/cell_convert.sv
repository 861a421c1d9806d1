// Conversion pipe for two lanes.
// Up to four cells wait in fixed slots and leave one per cycle, lowest slot
// first. A cell then takes its row and phi from the lane's geometry table and
// its energy from the float decode, the gain and the saturation, over four
// register stages that are clocked only when they hold a cell. The valid
// flags are clocked only while the pipe holds a cell or one may arrive, and a
// root gate keeps all of it still when it does neither. The depth brings the
// first cells to the top as its bank window opens.
module cell_convert (
  input  logic             clk,
  input  logic             config_clk,
  input  logic             scan_en,
  input  logic             rst,
  input  logic             rst_early,
  input  logic             bx_parity,
  input  logic [1:0][12:0] cell_a,
  input  logic [1:0][12:0] cell_b,
  input  logic [1:0]       load_a,
  input  logic [1:0]       load_b,
  input  logic [1:0]       load_window,
  input  logic [1:0]       load_window_next,

  input  logic [1:0]       table_lane_write,
  input  logic [3:0]       table_group_select,
  input  logic [15:0]      table_column_select,
  input  logic [1:0]       gain_write,
  input  logic [9:0]       write_data,
  input  logic [6:0]       table_read_address,
  output logic [8:0]       table_read_data,
  output logic [1:0][9:0]  gain,

  output logic             cell_valid,
  output logic             cell_bx_parity,
  output logic [23:0]      cell_data
);

  import tcb_pkg::*;

  localparam logic [4:0] FIRST_MASKED_ROW = 5'(ROWS);

  // Geometry tables and gains, written by configuration only. Their gates
  // hang from the configuration root gate, so each entry's enable carries its
  // lane and no third gate level is needed.
  logic [8:0] geometry [2][64];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic       gain_clk;
    logic [9:0] lane_gain;

    for (genvar i = 0; i < 64; i++) begin : g_entry
      logic       entry_clk;
      logic [8:0] entry;

      clock_gate u_entry_gate (
        .clk        (config_clk),
        .enable     (table_lane_write[l] && table_group_select[i / 16] && table_column_select[i % 16]),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= write_data[8:0];
      end

      assign geometry[l][i] = entry;
    end

    clock_gate u_gain_gate (
      .clk        (config_clk),
      .enable     (gain_write[l]),
      .test_enable(scan_en),
      .gated_clk  (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      lane_gain <= write_data;
    end

    assign gain[l] = lane_gain;
  end

  assign table_read_data = geometry[table_read_address[6]][table_read_address[5:0]];

  // Valid flags. Loads come only in the cycles of load_window, and with the
  // pipe empty outside them every flag holds at zero.
  logic [3:0] slot_valid;
  logic       slots_busy;
  logic       a_valid;
  logic       b_valid;
  logic       c_valid;
  logic       d_valid;
  logic       control_enable;
  logic       control_clk;

  // Cell slots: lane 0 A and B, then lane 1 A and B
  logic [3:0]       slot_load;
  logic [3:0]       slot_pick;
  logic [3:0][12:0] slot_cell;

  assign slot_load = {load_b[1], load_a[1], load_b[0], load_a[0]};
  assign slot_cell = {cell_b[1], cell_a[1], cell_b[0], cell_a[0]};
  assign slot_pick = slot_valid & (~slot_valid + 4'd1);

  // Root gate of the pipe. A flag that is set now, or a load in this cycle
  // or the next, is all that can clock a register of the pipe in the next
  // cycle. The register holds the enable inverted, because the kit's flops
  // have an inverting output only.
  logic pipe_root_enable_inverted;
  logic pipe_root_enable;
  logic pipe_clk;

  always_ff @(posedge clk) begin
    pipe_root_enable_inverted <= !(rst_early || (|load_window_next) || (|slot_load) || (|slot_valid) || a_valid || b_valid || c_valid || d_valid);
  end

  assign pipe_root_enable = !pipe_root_enable_inverted;

  clock_gate u_pipe_root_gate (
    .clk        (clk),
    .enable     (pipe_root_enable),
    .test_enable(scan_en),
    .gated_clk  (pipe_clk)
  );

  assign control_enable = rst || (|load_window) || slots_busy || a_valid || b_valid || c_valid || d_valid || cell_valid;

  clock_gate u_control_gate (
    .clk        (pipe_clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      slot_valid <= 4'd0;
      slots_busy <= 1'b0;
    end else begin
      slot_valid <= (slot_valid & ~slot_pick) | slot_load;
      slots_busy <= |((slot_valid & ~slot_pick) | slot_load);
    end
  end

  // Stage A: picked cell
  logic       pick_clk;
  logic       a_lane;
  logic [5:0] a_index;
  logic [3:0] a_exponent;
  logic [2:0] a_mantissa;
  logic       a_parity;
  logic [12:0] picked_cell;

  always_comb begin
    picked_cell = '0;
    for (int s = 0; s < 4; s++) begin
      if (slot_pick[s]) begin
        picked_cell = slot_cell[s];
      end
    end
  end

  clock_gate u_pick_gate (
    .clk        (pipe_clk),
    .enable     (slots_busy),
    .test_enable(scan_en),
    .gated_clk  (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    a_lane <= slot_pick[2] || slot_pick[3];
    a_index <= picked_cell[12:7];
    a_exponent <= picked_cell[6:3];
    a_mantissa <= picked_cell[2:0];
    a_parity <= bx_parity;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= |slot_valid;
    end
  end

  // Stage B: geometry, significand, shift and gain
  logic        b_clk;
  logic [8:0]  b_geometry;
  logic [3:0]  b_significand;
  logic [3:0]  b_shift;
  logic [9:0]  b_gain;
  logic        b_parity;

  clock_gate u_b_gate (
    .clk        (pipe_clk),
    .enable     (a_valid),
    .test_enable(scan_en),
    .gated_clk  (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_geometry <= geometry[a_lane][a_index];
    b_significand <= {a_exponent != 4'd0, a_mantissa};
    b_shift <= (a_exponent == 4'd0) ? 4'd0 : a_exponent - 4'd1;
    b_gain <= gain[a_lane];
    b_parity <= a_parity;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  // Stage C: row mask, and the significand times the gain. The linear value
  // is the significand shifted left, so multiplying first and shifting the
  // product in stage D gives exactly linear * gain.
  logic        c_clk;
  logic [4:0]  c_row;
  logic [3:0]  c_phi;
  logic [13:0] c_product;
  logic [3:0]  c_shift;
  logic        c_parity;

  clock_gate u_c_gate (
    .clk        (pipe_clk),
    .enable     (b_valid),
    .test_enable(scan_en),
    .gated_clk  (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_row <= b_geometry[8:4];
    c_phi <= b_geometry[3:0];
    c_product <= b_significand * b_gain;
    c_shift <= b_shift;
    c_parity <= b_parity;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid && (b_geometry[8:4] < FIRST_MASKED_ROW);
    end
  end

  // Stage D: shift and drop 8 bits
  logic        d_clk;
  logic [4:0]  d_row;
  logic [3:0]  d_phi;
  logic [19:0] d_scaled;
  logic        d_parity;
  logic [27:0] c_shifted;

  assign c_shifted = 28'(c_product) << c_shift;

  clock_gate u_d_gate (
    .clk        (pipe_clk),
    .enable     (c_valid),
    .test_enable(scan_en),
    .gated_clk  (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_row <= c_row;
    d_phi <= c_phi;
    d_scaled <= c_shifted[27:8];
    d_parity <= c_parity;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  // Output stage: energy saturated to 15 bits
  logic        out_clk;
  logic [14:0] d_energy;

  assign d_energy = (d_scaled[19:15] != 5'd0) ? 15'h7fff : d_scaled[14:0];

  clock_gate u_out_gate (
    .clk        (pipe_clk),
    .enable     (d_valid),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    cell_data <= {d_row, d_phi, d_energy};
    cell_bx_parity <= d_parity;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= d_valid;
    end
  end

  // Checks

  // Armed once rst has been seen at two edges in a row, since the enable
  // register starts unknown
  logic reset_previous = 1'b0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_previous <= rst;
    if (rst && reset_previous) begin
      checks_armed <= 1'b1;
    end
  end

  // The control gate's enable covers every other gate below the root gate, so
  // it must never be set while the root gate is closed
  pipe_root_open : assert property (
    @(posedge clk) disable iff (!checks_armed)
    control_enable |-> pipe_root_enable
  );

  // A cell loaded into a slot needs the control gate open, or it is lost
  pipe_load_clocked : assert property (
    @(posedge clk) disable iff (!checks_armed)
    (|slot_load) |-> control_enable
  );

endmodule
