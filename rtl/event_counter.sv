// Wrapping 16-bit event counter, clocked only in the cycle after an event
module event_counter (
  input  logic        event_clk,
  input  logic        root_clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        event_in,
  output logic        pending_held,
  output logic        count_enable,
  output logic [15:0] count
);

  logic pending;
  logic pending_next;
  logic counter_clk;

  // pending sees every event, so its clock comes from the deskew's event
  // gate on the ungated tree, while the counter's own gate hangs from the
  // group's root gate.
  assign pending_next = event_in && !rst;
  assign pending_held = (pending_next == pending);

  always_ff @(posedge event_clk) begin
    pending <= pending_next;
  end

  assign count_enable = pending || rst;

  clock_gate u_gate (
    .clk        (root_clk),
    .enable     (count_enable),
    .test_enable(scan_en),
    .gated_clk  (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst) begin
      count <= 16'd0;
    end else begin
      count <= count + 16'd1;
    end
  end

endmodule
