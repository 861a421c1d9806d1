// Queue of one cell stream, placed at the partition's stream pins. An arriving cell takes
// the lowest free of eight fixed slots, and the first two valid slots are shown to every
// bank from registers, together with whether they may be granted in the coming cycle. A
// granted position is popped in the cycle after the grant. Cells of a closed window are
// dropped on arrival or flushed.
module xbar_queue
  import tcb_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [1:0]            live,
  input  logic                  window_open_next,
  input  logic                  window_parity_next,

  input  logic                  cell_valid,
  input  logic                  cell_parity,
  input  logic [CELL_BITS-1:0]  cell_data,

  input  logic [1:0]            pop,

  output logic [1:0]            shown_eligible,
  output logic [1:0][3:0]       shown_bank,
  output logic [1:0][19:0]      shown_cell,

  output logic                  drop,
  output logic [3:0]            drop_bank
);

  logic [SLOTS-1:0]     slot_valid;
  logic [SLOTS-1:0]     slot_parity;
  logic [CELL_BITS-1:0] slot_cell [SLOTS];
  logic [SLOTS-1:0]     free_slot;
  logic [1:0]           live_previous;
  logic [1:0][2:0]      shown_slot;
  logic [1:0][2:0]      shown_slot_previous;

  // Only the lowest free slot is clocked, and it takes whatever the stream carries
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                 slot_clk;
    logic                 stored_parity;
    logic [CELL_BITS-1:0] stored_cell;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (free_slot[slot]),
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

  // Arrival
  logic             full;
  logic             accepted;
  logic             arrival_drop;
  logic [SLOTS-1:0] write_slot;

  assign full = free_slot == '0;
  assign accepted = cell_valid && live[cell_parity] && !full;
  assign arrival_drop = cell_valid && !accepted;
  assign write_slot = accepted ? free_slot : '0;

  // Pops name the positions shown one cycle before the grant
  logic [SLOTS-1:0] pop_slot;

  always_comb begin
    pop_slot = '0;
    for (int position = 0; position < 2; position++) begin
      if (pop[position]) begin
        pop_slot[shown_slot_previous[position]] = 1'b1;
      end
    end
  end

  // Flush of closed windows, lowest slot first, in cycles without an arrival drop
  logic [1:0]       flush_ready;
  logic [SLOTS-1:0] flushable;
  logic [SLOTS-1:0] flush_slot;

  assign flush_ready = ~live & ~live_previous;
  assign flushable = arrival_drop ? '0 : slot_valid & ((slot_parity & {SLOTS{flush_ready[1]}})
                                                      | (~slot_parity & {SLOTS{flush_ready[0]}}));
  assign flush_slot = flushable & (~flushable + 1'b1);

  // Next state, and the two slots shown in the next cycle
  logic [SLOTS-1:0] valid_next;
  logic [SLOTS-1:0] free_next;
  logic [SLOTS-1:0] first_next;
  logic [SLOTS-1:0] rest_next;
  logic [SLOTS-1:0] second_next;

  assign valid_next = (slot_valid & ~pop_slot & ~flush_slot) | write_slot;
  assign free_next = ~valid_next & (valid_next + 1'b1);
  assign first_next = valid_next & (~valid_next + 1'b1);
  assign rest_next = valid_next & ~first_next;
  assign second_next = rest_next & (~rest_next + 1'b1);

  logic [1:0][SLOTS-1:0] shown_next;
  logic [1:0]            shown_valid_next;
  logic [1:0][2:0]       shown_slot_next;
  logic [1:0][3:0]       shown_bank_next;
  logic [1:0]            shown_parity_next;

  assign shown_next[0] = first_next;
  assign shown_next[1] = second_next;

  // A slot written in this cycle still shows the stream's cell in the mux below
  always_comb begin
    for (int position = 0; position < 2; position++) begin
      shown_valid_next[position] = shown_next[position] != '0;
      shown_slot_next[position] = '0;
      shown_bank_next[position] = '0;
      shown_parity_next[position] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (shown_next[position][slot]) begin
          shown_slot_next[position] |= 3'(slot);
          if (free_slot[slot]) begin
            shown_bank_next[position] |= cell_data[18:15];
            shown_parity_next[position] |= cell_parity;
          end else begin
            shown_bank_next[position] |= slot_cell[slot][18:15];
            shown_parity_next[position] |= slot_parity[slot];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      free_slot <= SLOTS'(1);
      live_previous <= 2'b00;
      shown_eligible <= 2'b00;
    end else begin
      slot_valid <= valid_next;
      free_slot <= free_next;
      live_previous <= live;
      for (int position = 0; position < 2; position++) begin
        shown_eligible[position] <= shown_valid_next[position] && window_open_next
                                    && shown_parity_next[position] == window_parity_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    shown_slot <= shown_slot_next;
    shown_bank <= shown_bank_next;
    shown_slot_previous <= shown_slot;
  end

  // Row and energy of the slots shown in the cycle before, for the banks that granted them
  always_comb begin
    for (int position = 0; position < 2; position++) begin
      shown_cell[position] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (shown_slot_previous[position] == 3'(slot)) begin
          shown_cell[position] = {slot_cell[slot][23:19], slot_cell[slot][14:0]};
        end
      end
    end
  end

  // Drops, one per cycle, a cycle after the event
  logic [3:0] flush_bank;

  always_comb begin
    flush_bank = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (flush_slot[slot]) begin
        flush_bank |= slot_cell[slot][18:15];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop <= 1'b0;
    end else begin
      drop <= arrival_drop || flush_slot != '0;
    end
  end

  always_ff @(posedge clk) begin
    drop_bank <= arrival_drop ? cell_data[18:15] : flush_bank;
  end

  // Checks: pops take cells of the window open at their grant, and a full queue drops into
  // the count
  logic window_parity;
  logic grant_parity;

  always_ff @(posedge clk) begin
    window_parity <= window_parity_next;
    grant_parity <= window_parity;
  end

  pop_valid_slot : assert property (@(posedge clk) disable iff (rst)
    (pop_slot & ~slot_valid) == '0 && (pop_slot & flush_slot) == '0);

  pop_parity : assert property (@(posedge clk) disable iff (rst)
    (pop_slot & (slot_parity ^ {SLOTS{grant_parity}})) == '0);

  pop_once : assert property (@(posedge clk) disable iff (rst)
    pop_slot != '0 |=> (slot_valid & $past(pop_slot)) == '0);

  full_counted : assert property (@(posedge clk) disable iff (rst)
    cell_valid && full |=> drop && drop_bank == $past(cell_data[18:15]));

endmodule
