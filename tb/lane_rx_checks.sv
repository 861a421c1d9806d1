// Idle clocking and frame flag checks of every lane_rx, bound into it
module lane_rx_checks #(
  parameter int EB_DEPTH = 16
) (
  input logic        write_clk,
  input logic [31:0] lane_data,
  input logic        lane_frame,
  input logic        write_reset,
  input logic        clk,
  input logic        in_reset,
  input logic        head_valid,
  input logic [32:0] head_word
);

  // The word written at an edge is the one that the pins carried at the edge
  // before. It is a header when it was flagged, and a word of a data frame
  // when the last flagged word at the pins was a data header. We follow the
  // pins rather than the receiver's own frame state.
  logic word_flagged = 1'b0;
  logic data_frame = 1'b0;
  logic write_checked = 1'b0;
  int   errors = 0;

  always @(posedge write_clk) begin
    word_flagged <= (lane_frame === 1'b1);
    if (lane_frame === 1'b1) begin
      data_frame <= (lane_data[31:30] === 2'b10);
    end
    if (write_reset === 1'b1) begin
      write_checked <= 1'b1;
    end
  end

  // Data bits of words 1 to 7 of an idle frame take no edge
  logic [EB_DEPTH-1:0] data_enables;

  for (genvar i = 0; i < EB_DEPTH; i++) begin : g_entry_enable
    assign data_enables[i] = g_entry[i].data_enable;
  end

  always @(posedge write_clk) begin
    if (write_checked && (write_reset === 1'b0) && !word_flagged && !data_frame && (data_enables !== '0)) begin
      errors++;
      if (errors <= 3) begin
        $error("%m: entries %b take the data bits of an idle payload word", data_enables);
      end
    end
  end

  // Every word that the read side can take has a known frame flag, which an
  // entry left unwritten since power-up would not have
  logic read_checked = 1'b0;

  always @(posedge clk) begin
    if (in_reset === 1'b1) begin
      read_checked <= 1'b1;
    end
    if (read_checked && (in_reset === 1'b0) && (head_valid === 1'b1) && $isunknown(head_word[32])) begin
      errors++;
      if (errors <= 3) begin
        $error("%m: the frame flag of the word at the head is unknown");
      end
    end
  end

endmodule

bind lane_rx lane_rx_checks #(
  .EB_DEPTH(EB_DEPTH)
) u_lane_rx_checks (
  .write_clk  (write_clk),
  .lane_data  (lane_data),
  .lane_frame (lane_frame),
  .write_reset(write_reset),
  .clk        (clk),
  .in_reset   (in_reset),
  .head_valid (head_valid),
  .head_word  (head_word)
);
