// BX timing at the west edge. It registers bx_strobe and rst, accepts strobes at least one
// BX apart, keeps the BX count and releases each accepted BX RELEASE_OFFSET + 6 cycles
// after its strobe. From each release it runs the bank schedule: the grant window, the
// readout of the BX's RAM and the histogram output. Every signal toward the partitions,
// queues and banks leaves through one register per column of the floorplan, so that all
// of them see rst, bx_release and bx_tag in the same cycle.
module bx_timing
  import tcb_pkg::*;
#(
  parameter int COLUMNS = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             bx_strobe,

  output logic                             rst_west,

  input  logic [OFFSET_BITS-1:0]           release_offset,
  input  logic                             release_offset_write,
  input  logic [BX_BITS-1:0]               bx_load,
  input  logic                             bx_load_write,
  input  logic [BX_BITS-1:0]               bx_last,
  output logic [BX_BITS-1:0]               bx_count,
  output logic [COUNTER_BITS-1:0]          bx_skipped,
  output logic [COUNTER_BITS-1:0]          strobe_errors,

  output logic [COLUMNS-1:0]               column_rst,
  output logic [COLUMNS-1:0]               column_port_rst,
  output logic [COLUMNS-1:0]               column_release,
  output logic [COLUMNS-1:0][3:0]          column_tag,
  output logic [COLUMNS-1:0][1:0]          column_live,
  output logic [COLUMNS-1:0][1:0]          column_flush,
  output logic [COLUMNS-1:0]               column_window_open,
  output logic [COLUMNS-1:0]               column_window_parity,
  output logic [COLUMNS-1:0]               column_readout_read,
  output logic [COLUMNS-1:0]               column_readout_ram,
  output logic [COLUMNS-1:0][ROW_BITS-1:0] column_readout_row,
  output logic [COLUMNS-1:0]               column_readout_show,
  output logic [BX_BITS-1:0]               hist_number,

  output logic                             readout_ahead,
  output logic                             show_ahead
);

  // The release leaves this block one cycle before the partitions see it, and bx_release
  // comes one cycle before R. Counted from the strobe register, a zero offset fires the
  // release register in the third cycle after the strobe is accepted.
  localparam int SPACING = CYCLES_PER_BX;
  localparam logic [OFFSET_BITS-1:0] OFFSET_LIMIT = OFFSET_BITS'(RELEASE_OFFSET_LIMIT);
  localparam int GRANT_FIRST = WINDOW_FIRST - GRANT_TO_READ;
  localparam int WINDOW_CYCLES = WINDOW_LAST - WINDOW_FIRST + 1;
  localparam int READOUT_GAP = READOUT_FIRST - (WINDOW_LAST - GRANT_TO_READ) - 1;

  // West-edge registers
  logic strobe;

  always_ff @(posedge clk) begin
    rst_west <= rst;
    strobe <= bx_strobe;
  end

  // Strobe spacing
  logic [4:0] spacing;
  logic       accept;
  logic       too_early;

  assign accept = strobe && spacing == 5'(SPACING);
  assign too_early = strobe && spacing != 5'(SPACING);

  always_ff @(posedge clk) begin
    if (rst_west) begin
      spacing <= 5'(SPACING);
    end else if (accept) begin
      spacing <= 5'd1;
    end else if (spacing != 5'(SPACING)) begin
      spacing <= spacing + 5'd1;
    end
  end

  // BX count
  logic               load_pending;
  logic [BX_BITS-1:0] count_next;

  assign count_next = load_pending ? bx_load : (bx_count == bx_last ? '0 : bx_count + 1'b1);

  always_ff @(posedge clk) begin
    if (rst_west) begin
      bx_count <= '0;
      load_pending <= 1'b1;
    end else begin
      if (accept) begin
        bx_count <= count_next;
      end
      if (bx_load_write) begin
        load_pending <= 1'b1;
      end else if (accept) begin
        load_pending <= 1'b0;
      end
    end
  end

  // Offset changes: the strobe that applies a new offset and the two after it release nothing
  logic [OFFSET_BITS-1:0] offset;
  logic                   change_pending;
  logic [1:0]             hold_left;
  logic                   hold;

  assign hold = change_pending || hold_left != 2'd0;

  always_ff @(posedge clk) begin
    if (rst_west) begin
      offset <= '0;
      change_pending <= 1'b0;
      hold_left <= '0;
    end else begin
      if (release_offset_write) begin
        change_pending <= 1'b1;
      end else if (accept) begin
        change_pending <= 1'b0;
      end
      if (accept && change_pending) begin
        offset <= release_offset > OFFSET_LIMIT ? OFFSET_LIMIT : release_offset;
        hold_left <= 2'(OFFSET_HOLD_STROBES - 1);
      end else if (accept && hold_left != 2'd0) begin
        hold_left <= hold_left - 2'd1;
      end
    end
  end

  // Counters of held and early strobes
  always_ff @(posedge clk) begin
    if (rst_west) begin
      bx_skipped <= '0;
      strobe_errors <= '0;
    end else begin
      if (accept && hold) begin
        bx_skipped <= bx_skipped + 1'b1;
      end
      if (too_early) begin
        strobe_errors <= strobe_errors + 1'b1;
      end
    end
  end

  // Pending releases. With an offset near the limit the next strobe comes before the last
  // release, so two can wait, oldest at the head.
  logic [1:0]              pending;
  logic [1:0][4:0]         pending_delay;
  logic [1:0][BX_BITS-1:0] pending_number;
  logic                    head;
  logic                    tail;
  logic                    fire;

  assign fire = pending[head] && pending_delay[head] == 5'd0;

  always_ff @(posedge clk) begin
    if (rst_west) begin
      pending <= 2'b00;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (fire && head == 1'(entry)) begin
          pending[entry] <= 1'b0;
        end else if (accept && !hold && tail == 1'(entry)) begin
          pending[entry] <= 1'b1;
        end
      end
      if (fire) begin
        head <= !head;
      end
      if (accept && !hold) begin
        tail <= !tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (accept && !hold && tail == 1'(entry)) begin
        pending_delay[entry] <= offset + 5'd1;
        pending_number[entry] <= count_next;
      end else if (pending_delay[entry] != 5'd0) begin
        pending_delay[entry] <= pending_delay[entry] - 5'd1;
      end
    end
  end

  // Tag of the next release. With none pending it is the count that the next releasing
  // strobe will get, looking past the strobes that an offset change will hold.
  logic [3:0][BX_BITS-1:0] ahead;
  logic [2:0]              steps;
  logic [3:0]              tag_next;

  assign steps = change_pending ? 3'(OFFSET_HOLD_STROBES + 1) : 3'(hold_left) + 3'd1;

  always_ff @(posedge clk) begin
    if (rst_west) begin
      ahead <= '0;
    end else begin
      ahead[0] <= count_next;
      for (int step = 1; step < 4; step++) begin
        ahead[step] <= ahead[step-1] == bx_last ? '0 : ahead[step-1] + 1'b1;
      end
    end
  end

  always_comb begin
    if (pending[head]) begin
      tag_next = pending_number[head][3:0];
    end else begin
      tag_next = ahead[steps-3'd1][3:0];
    end
  end

  // Release, tag and BX parity
  logic               release_pulse;
  logic [3:0]         tag;
  logic               parity;
  logic [BX_BITS-1:0] release_number;

  always_ff @(posedge clk) begin
    if (rst_west) begin
      release_pulse <= 1'b0;
      tag <= '0;
      parity <= 1'b0;
      release_number <= '0;
    end else begin
      release_pulse <= fire;
      tag <= tag_next;
      if (fire) begin
        release_number <= pending_number[head];
      end
      if (release_pulse) begin
        parity <= !parity;
      end
    end
  end

  // Bank schedule, counted from R (the cycle after release_pulse here)
  logic [5:0]          since_release;
  logic                window_open;
  logic [4:0]          window_left;
  logic                window_parity;
  logic [BX_BITS-1:0]  window_number;
  logic                window_end;
  logic [1:0]          live;
  logic [1:0]          live_previous;
  logic                gap_active;
  logic [2:0]          gap_left;
  logic                gap_parity;
  logic [BX_BITS-1:0]  gap_number;
  logic                readout_read;
  logic [ROW_BITS-1:0] readout_row;
  logic                readout_ram;
  logic [BX_BITS-1:0]  readout_number;
  logic                readout_valid;
  logic [1:0]          readouts_seen;

  assign window_end = window_open && window_left == 5'd0;

  // Window of the next cycle
  logic window_open_next;
  logic window_parity_next;

  assign window_open_next = since_release == 6'(GRANT_FIRST - 1) || (window_open && !window_end);
  assign window_parity_next = since_release == 6'(GRANT_FIRST - 1) ? parity : window_parity;

  always_ff @(posedge clk) begin
    if (rst_west) begin
      since_release <= '1;
      window_open <= 1'b0;
      window_parity <= 1'b0;
      live <= 2'b00;
      live_previous <= 2'b00;
      gap_active <= 1'b0;
      readout_read <= 1'b0;
      readouts_seen <= '0;
    end else begin
      if (release_pulse) begin
        since_release <= '0;
      end else if (since_release != '1) begin
        since_release <= since_release + 6'd1;
      end

      window_open <= window_open_next;
      window_parity <= window_parity_next;

      live_previous <= live;
      for (int ram = 0; ram < 2; ram++) begin
        if (release_pulse && parity != 1'(ram)) begin
          live[ram] <= 1'b1;
        end else if (window_end && window_parity == 1'(ram)) begin
          live[ram] <= 1'b0;
        end
      end

      if (window_end) begin
        gap_active <= 1'b1;
      end else if (gap_left == 3'd0) begin
        gap_active <= 1'b0;
      end

      if (gap_active && gap_left == 3'd0) begin
        readout_read <= 1'b1;
        if (readouts_seen != 2'd2) begin
          readouts_seen <= readouts_seen + 2'd1;
        end
      end else if (readout_row == 5'(ROWS - 1)) begin
        readout_read <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (since_release == 6'(GRANT_FIRST - 1)) begin
      window_left <= 5'(WINDOW_CYCLES - 1);
      window_number <= release_number;
    end else if (window_open) begin
      window_left <= window_left - 5'd1;
    end

    if (window_end) begin
      gap_left <= 3'(READOUT_GAP - 1);
      gap_parity <= window_parity;
      gap_number <= window_number;
    end else if (gap_left != 3'd0) begin
      gap_left <= gap_left - 3'd1;
    end

    if (gap_active && gap_left == 3'd0) begin
      readout_row <= '0;
      readout_ram <= gap_parity;
      readout_number <= gap_number;
      readout_valid <= readouts_seen == 2'd2;
    end else if (readout_read) begin
      readout_row <= readout_row + 1'b1;
    end
  end

  // Column registers. Partition p takes column p mod 4 and bank b column b / 4, and the
  // histogram output takes the east column. column_port_rst follows rst as the partitions
  // register it once more, for the queues to know which cells were sent before the reset.
  // A queue flushes the cells of a parity once that parity has been closed for a cycle.
  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_rst[column] <= rst_west;
      column_port_rst[column] <= column_rst[column];
      column_release[column] <= release_pulse;
      column_tag[column] <= tag;
      column_live[column] <= live;
      column_flush[column] <= ~live & ~live_previous;
      column_window_open[column] <= window_open;
      column_window_parity[column] <= window_parity;
      column_readout_read[column] <= readout_read;
      column_readout_ram[column] <= readout_ram;
      column_readout_row[column] <= readout_row;
      column_readout_show[column] <= readout_read && readout_valid;
    end
    hist_number <= readout_number;
  end

  // The column registers' readout, one cycle ahead, for the enable registers of the
  // bank and output groups' gates
  assign readout_ahead = readout_read;
  assign show_ahead = readout_read && readout_valid;

  // Checks, armed once rst has been high at two edges in a row. A random start can show rst
  // at one edge before the reset from the port arrives, and must not arm them.
  logic rst_previous = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    rst_previous <= rst_west;
    if (rst_west && rst_previous) begin
      reset_seen <= 1'b1;
    end
  end

  window_spacing : assert property (@(posedge clk) disable iff (!reset_seen || rst_west)
    since_release == 6'(GRANT_FIRST - 1) |-> !window_open || window_end);

endmodule
