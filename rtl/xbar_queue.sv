// Queue of one cell stream, placed at the partition's stream pins. An arriving cell takes
// the lowest free of eight fixed slots, and the two lowest valid slots are shown to every
// bank. The choice of those two slots is registered with where the slots shown one cycle
// earlier went, while their phi column and eligibility are read from the slots after the
// register, because the grants that pop slots come late from across the band. A grant pops
// its slot in the next cycle. Cells of a closed window are dropped on arrival or flushed.
module xbar_queue
  import tcb_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    port_rst,
  input  logic                                    scan_en,
  input  logic [1:0]                              live,
  input  logic [1:0]                              flush_ready,
  input  logic                                    window_open,
  input  logic                                    window_parity,

  input  logic                                    cell_valid,
  input  logic                                    cell_parity,
  input  logic [CELL_BITS-1:0]                    cell_data,

  input  logic [SHOWN_SLOTS-1:0]                  pop,

  output logic [SHOWN_SLOTS-1:0]                  shown_eligible,
  output logic [SHOWN_SLOTS-1:0][PHI_BITS-1:0]    shown_bank,
  output logic [SHOWN_SLOTS-1:0][1:0]             shown_moved,
  output logic [SHOWN_SLOTS-1:0][UPDATE_BITS-1:0] shown_cell,

  output logic                                    drop,
  output logic [PHI_BITS-1:0]                     drop_bank,

  output logic                                    busy
);

  localparam int SLOTS = QUEUE_SLOTS;
  localparam int LOWEST = 4;

  logic [SLOTS-1:0]                   slot_valid;
  logic [SLOTS-1:0]                   slot_parity;
  logic [CELL_BITS-1:0]               slot_cell [SLOTS];
  logic [SLOTS-1:0]                   free_slot;
  logic                               full;
  logic [SHOWN_SLOTS-1:0][SLOTS-1:0]  shown_slot;
  logic [SHOWN_SLOTS-1:0][SLOTS-1:0]  shown_slot_previous;

  // Control clock. A cell comes with no warning and the stream has no ready, so the
  // gate takes cell_valid straight from the port, beside the register that says the
  // queue still holds or reports something.
  logic control_enable;
  logic control_clk;

  assign control_enable = cell_valid || busy || rst;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // Only the lowest free slot is clocked, when a cell arrives
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                 slot_clk;
    logic                 stored_parity;
    logic [CELL_BITS-1:0] stored_cell;

    clock_gate u_gate (
      .clk        (control_clk),
      .enable     (cell_valid && free_slot[slot]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_parity <= cell_parity;
      stored_cell <= cell_data;
    end

    assign slot_parity[slot] = stored_parity;
    assign slot_cell[slot] = stored_cell;
  end

  // Arrival. The partition registers rst once more than this queue, so the cell that it
  // sends in the first cycle after our reset was offered before the reset and is ignored
  // rather than dropped.
  logic             arrival;
  logic             accepted;
  logic             refused;
  logic [SLOTS-1:0] write_slot;

  assign arrival = cell_valid && !port_rst;
  assign accepted = arrival && live[cell_parity] && !full;
  assign refused = arrival && !accepted;
  assign write_slot = accepted ? free_slot : '0;

  // Flush of closed windows, lowest slot first. A refused arrival holds the flush back for
  // a cycle, so that a queue reports one drop per cycle.
  logic [SLOTS-1:0] flushable;
  logic [SLOTS-1:0] flush_first;
  logic [SLOTS-1:0] flush_slot;

  assign flushable = slot_valid & ((slot_parity & {SLOTS{flush_ready[1]}}) | (~slot_parity & {SLOTS{flush_ready[0]}}));
  assign flush_first = flushable & (~flushable + 1'b1);
  assign flush_slot = refused ? '0 : flush_first;

  // Slot state. A popped slot is free for the next arrival, which then lands low enough to
  // be shown soon; a slot freed one cycle later raised the drops of random tables threefold.
  logic [SLOTS-1:0] pop_slot;
  logic [SLOTS-1:0] kept;
  logic [SLOTS-1:0] valid_next;

  assign pop_slot = (shown_slot_previous[0] & {SLOTS{pop[0]}}) | (shown_slot_previous[1] & {SLOTS{pop[1]}});
  assign kept = (slot_valid & ~flush_slot) | write_slot;
  assign valid_next = kept & ~pop_slot;

  // The four lowest kept slots. The popped slots were shown one cycle earlier, so at most
  // two arrivals lie below them, and the two lowest that remain are among these four.
  // The rank of a slot is the count of kept slots below it, found for every slot at once.
  logic [LOWEST-1:0][SLOTS-1:0] low;
  logic [SLOTS-1:0][2:0]        below;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      below[slot] = '0;
      for (int lower = 0; lower < slot; lower++) begin
        below[slot] += 3'(kept[lower]);
      end
      for (int rank = 0; rank < LOWEST; rank++) begin
        low[rank][slot] = kept[slot] && below[slot] == 3'(rank);
      end
    end
  end

  // Late part: the pops strike out ranks that were shown one cycle earlier, and the two
  // lowest ranks left are shown
  logic [LOWEST-1:0]                  alive;
  logic [SHOWN_SLOTS-1:0][LOWEST-1:0] pick;
  logic [SHOWN_SLOTS-1:0][SLOTS-1:0]  shown_slot_next;

  always_comb begin
    for (int rank = 0; rank < LOWEST; rank++) begin
      alive[rank] = low[rank] != '0
                    && !(pop[0] && (low[rank] & shown_slot_previous[0]) != '0)
                    && !(pop[1] && (low[rank] & shown_slot_previous[1]) != '0);
    end
    pick[0] = alive & (~alive + 1'b1);
    pick[1] = (alive & ~pick[0]) & (~(alive & ~pick[0]) + 1'b1);
    for (int position = 0; position < SHOWN_SLOTS; position++) begin
      shown_slot_next[position] = '0;
      for (int rank = 0; rank < LOWEST; rank++) begin
        shown_slot_next[position] |= low[rank] & {SLOTS{pick[position][rank]}};
      end
    end
  end

  logic [SHOWN_SLOTS-1:0][SHOWN_SLOTS-1:0] moved_next;

  always_comb begin
    for (int position = 0; position < SHOWN_SLOTS; position++) begin
      for (int earlier = 0; earlier < SHOWN_SLOTS; earlier++) begin
        moved_next[position][earlier] = (shown_slot_next[position] & shown_slot[earlier]) != '0;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      slot_valid <= '0;
      free_slot <= SLOTS'(1);
      full <= 1'b0;
      shown_slot <= '0;
      shown_slot_previous <= '0;
      shown_moved <= '0;
    end else begin
      slot_valid <= valid_next;
      free_slot <= ~valid_next & (valid_next + 1'b1);
      full <= valid_next == '1;
      shown_slot <= shown_slot_next;
      shown_slot_previous <= shown_slot;
      shown_moved <= moved_next;
    end
  end

  // What the banks see of the shown slots: the phi column and eligibility of each, and the
  // row and energy of the slots shown one cycle earlier, for the banks that granted them
  always_comb begin
    for (int position = 0; position < SHOWN_SLOTS; position++) begin
      logic parity;
      shown_bank[position] = '0;
      parity = 1'b0;
      shown_cell[position] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        shown_bank[position] |= slot_cell[slot][CELL_PHI_LSB+:PHI_BITS] & {PHI_BITS{shown_slot[position][slot]}};
        parity |= slot_parity[slot] && shown_slot[position][slot];
        shown_cell[position] |= {slot_cell[slot][CELL_ROW_LSB+:ROW_BITS], slot_cell[slot][ENERGY_BITS-1:0]}
                                & {UPDATE_BITS{shown_slot_previous[position][slot]}};
      end
      shown_eligible[position] = window_open && shown_slot[position] != '0 && parity == window_parity;
    end
  end

  // Drops, one per cycle, a cycle after the event
  logic [PHI_BITS-1:0] flush_bank;
  logic                drop_next;

  assign drop_next = refused || flush_first != '0;

  always_comb begin
    flush_bank = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (flush_first[slot]) begin
        flush_bank |= slot_cell[slot][CELL_PHI_LSB+:PHI_BITS];
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      drop <= 1'b0;
    end else begin
      drop <= drop_next;
    end
  end

  always_ff @(posedge control_clk) begin
    if (drop_next) begin
      drop_bank <= refused ? cell_data[CELL_PHI_LSB+:PHI_BITS] : flush_bank;
    end
  end

  // Enable register, one cycle ahead: a valid slot, a slot shown in the cycle before
  // (it may be popped) or a drop being reported
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= valid_next != '0 || shown_slot != '0 || drop_next;
    end
  end

  // Checks, armed once rst has been high at two edges in a row. A random start can show rst
  // at one edge before the reset from the port arrives, and must not arm them.
  // Pops take shown cells of the window open at their grant, never a slot being flushed,
  // and stay among the four lowest slots, and a full queue drops into the count.
  logic rst_previous = 1'b0;
  logic reset_seen = 1'b0;
  logic grant_parity;

  always_ff @(posedge clk) begin
    rst_previous <= rst;
    if (rst && rst_previous) begin
      reset_seen <= 1'b1;
    end
    grant_parity <= window_parity;
  end

  pop_valid_slot : assert property (@(posedge clk) disable iff (!reset_seen || rst)
    (pop_slot & ~slot_valid) == '0 && (pop_slot & flush_slot) == '0
    && !(pop[0] && shown_slot_previous[0] == '0) && !(pop[1] && shown_slot_previous[1] == '0));

  pop_among_lowest : assert property (@(posedge clk) disable iff (!reset_seen || rst)
    (pop_slot & ~(low[0] | low[1] | low[2] | low[3])) == '0);

  pop_parity : assert property (@(posedge clk) disable iff (!reset_seen || rst)
    (pop_slot & (slot_parity ^ {SLOTS{grant_parity}})) == '0);

  pop_once : assert property (@(posedge clk) disable iff (!reset_seen || rst)
    pop_slot != '0 |=> (slot_valid & $past(pop_slot)) == '0);

  full_counted : assert property (@(posedge clk) disable iff (!reset_seen || rst)
    arrival && full |=> drop && drop_bank == $past(cell_data[CELL_PHI_LSB+:PHI_BITS]));

  // The control gate is closed only where no control register would change, and busy
  // says exactly whether the queue holds or reports anything
  control_held : assert property (@(posedge clk) disable iff (!reset_seen)
    !control_enable |-> valid_next == slot_valid && shown_slot_next == shown_slot
                        && shown_slot_previous == shown_slot && moved_next == shown_moved
                        && !drop_next && !drop);

  busy_exact : assert property (@(posedge clk) disable iff (!reset_seen || rst)
    busy == (slot_valid != '0 || shown_slot_previous != '0 || drop));

endmodule
