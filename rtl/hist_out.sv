// Histogram output: the row words of the 16 banks pass two register stages toward the east
// edge, with hist_valid and hist_bx alongside.
module hist_out
  import tcb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            rst_ahead,
  input  logic                            scan_en,

  input  logic [BANKS-1:0][SUM_BITS-1:0]  bank_word,
  input  logic [BANKS-1:0]                bank_load,
  input  logic [BANKS-1:0]                dirty_ahead,
  input  logic                            show,
  input  logic                            show_ahead,
  input  logic [BX_BITS-1:0]              number,

  output logic [BANKS*SUM_BITS-1:0]       hist_data,
  output logic [BX_BITS-1:0]              hist_bx,
  output logic                            hist_valid
);

  // Valid and BX number, three cycles from the readout read to the port. Readouts are at
  // least 30 cycles apart, so the number changes at the earliest in the edge that loads
  // hist_bx for the last row, and hist_bx takes it without the stages of the row words.
  logic show_word;
  logic show_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      show_word <= 1'b0;
      show_stage <= 1'b0;
      hist_valid <= 1'b0;
    end else begin
      show_word <= show;
      show_stage <= show_word;
      hist_valid <= show_stage;
    end
  end

  logic number_clk;

  clock_gate u_number_gate (
    .clk        (clk),
    .enable     (show_stage),
    .test_enable(scan_en),
    .gated_clk  (number_clk)
  );

  always_ff @(posedge number_clk) begin
    hist_bx <= number;
  end

  // Row clock. Its gate sits at the clock's entry and sees the edge early, so its enable
  // comes straight from a register, set a cycle ahead by the readout of a written RAM, by
  // a row on its way through the stages, or by rst. The register holds it inverted, since
  // the kit's flops have an inverting output only.
  logic             output_root_enable_inverted;
  logic             output_root_enable;
  logic             output_root_clk;
  logic [BANKS-1:0] stage_enable;
  logic [BANKS-1:0] output_enable;
  logic [BANKS-1:0] output_show;

  always_ff @(posedge clk) begin
    output_root_enable_inverted <= !(rst_ahead || (show_ahead && dirty_ahead != '0) || bank_load != '0
                                     || stage_enable != '0 || output_enable != '0);
  end

  assign output_root_enable = !output_root_enable_inverted;

  clock_gate u_output_root_gate (
    .clk        (clk),
    .enable     (output_root_enable),
    .test_enable(scan_en),
    .gated_clk  (output_root_clk)
  );

  // Row words. A bank's slice is clocked only for the rows of a written RAM, and the port
  // shows the slice only while it holds such a row, so an unwritten or unread RAM shows
  // zero without a clock. This also zeroes hist_data in the cycle that rst clears
  // hist_valid.
  always_ff @(posedge output_root_clk) begin
    if (rst) begin
      stage_enable <= '0;
      output_enable <= '0;
      output_show <= '0;
    end else begin
      stage_enable <= bank_load;
      output_enable <= stage_enable;
      output_show <= output_enable;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                stage_clk;
    logic                output_clk;
    logic [SUM_BITS-1:0] stage_word;
    logic [SUM_BITS-1:0] output_word_inverted;

    clock_gate u_stage_gate (
      .clk        (output_root_clk),
      .enable     (stage_enable[bank]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    clock_gate u_output_gate (
      .clk        (output_root_clk),
      .enable     (output_enable[bank]),
      .test_enable(scan_en),
      .gated_clk  (output_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_word <= bank_word[bank];
    end

    // The output stage holds the complement, which the kit's flops, with an inverting
    // output only, pass between the stages and to the port without an inverter
    always_ff @(posedge output_clk) begin
      output_word_inverted <= ~stage_word;
    end

    assign hist_data[bank*SUM_BITS+:SUM_BITS] = ~output_word_inverted & {SUM_BITS{output_show[bank]}};
  end

  // Checks, armed once rst has been high at two edges in a row. A random start can show rst
  // at one edge before the reset from the port arrives, and must not arm them.
  logic rst_previous = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    rst_previous <= rst;
    if (rst && rst_previous) begin
      reset_seen <= 1'b1;
    end
  end

  hist_data_known : assert property (@(posedge clk) disable iff (!reset_seen || rst)
    hist_valid |-> !$isunknown(hist_data));

  // The row clock's gate is closed only where no row register would change
  rows_held : assert property (@(posedge clk) disable iff (!reset_seen)
    !output_root_enable |-> !rst && bank_load == '0 && stage_enable == '0 && output_enable == '0
                            && output_show == '0);

endmodule
