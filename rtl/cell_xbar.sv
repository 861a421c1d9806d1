// Crossbar from the 16 partition streams to the 16 banks. Each stream has its own queue,
// every bank grants from the two slots that each queue shows, and a grant pops its slot in
// the next cycle. Dropped cells are counted per bank and handed on as a sum per cycle.
module cell_xbar
  import tcb_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,

  input  logic [STREAMS-1:0]                  queue_rst,
  input  logic [STREAMS-1:0][1:0]             queue_live,
  input  logic [STREAMS-1:0]                  cell_valid,
  input  logic [STREAMS-1:0]                  cell_parity,
  input  logic [STREAMS-1:0][CELL_BITS-1:0]   cell_data,

  input  logic [BANKS-1:0]                    bank_rst,
  input  logic [BANKS-1:0]                    window_open,
  input  logic [BANKS-1:0]                    window_parity,

  output logic [BANKS-1:0]                    update_valid,
  output logic [BANKS-1:0]                    update_ram,
  output logic [BANKS-1:0][4:0]               update_row,
  output logic [BANKS-1:0][ENERGY_BITS-1:0]   update_energy,

  output logic [BANKS-1:0][5:0]               drop_count,
  output logic [BANKS-1:0]                    drop_active
);

  localparam int SLOTS = 8;

  logic [2*STREAMS-1:0]          shown_valid;
  logic [2*STREAMS-1:0][2:0]     shown_slot;
  logic [2*STREAMS-1:0][3:0]     shown_bank;
  logic [2*STREAMS-1:0]          shown_parity;
  logic [2*STREAMS-1:0][19:0]    shown_cell;

  logic [STREAMS-1:0][SLOTS-1:0] pop;
  logic [STREAMS-1:0][SLOTS-1:0] slot_parity;
  logic [STREAMS-1:0]            arrival_drop;
  logic [STREAMS-1:0][3:0]       arrival_drop_bank;
  logic [STREAMS-1:0]            flush_drop;
  logic [STREAMS-1:0][3:0]       flush_drop_bank;

  logic [BANKS-1:0]              grant_valid;
  logic [BANKS-1:0][3:0]         grant_queue;
  logic [BANKS-1:0][2:0]         grant_slot;
  logic [BANKS-1:0]              grant_parity;

  // Stream queues
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_queue
    xbar_queue #(
      .SLOTS(SLOTS)
    ) u_queue (
      .clk              (clk),
      .rst              (queue_rst[stream]),
      .scan_en          (scan_en),
      .live             (queue_live[stream]),
      .cell_valid       (cell_valid[stream]),
      .cell_parity      (cell_parity[stream]),
      .cell_data        (cell_data[stream]),
      .pop              (pop[stream]),
      .shown_valid      (shown_valid[2*stream+:2]),
      .shown_slot       (shown_slot[2*stream+:2]),
      .shown_bank       (shown_bank[2*stream+:2]),
      .shown_parity     (shown_parity[2*stream+:2]),
      .shown_cell       (shown_cell[2*stream+:2]),
      .arrival_drop     (arrival_drop[stream]),
      .arrival_drop_bank(arrival_drop_bank[stream]),
      .flush_drop       (flush_drop[stream]),
      .flush_drop_bank  (flush_drop_bank[stream]),
      .slot_parity      (slot_parity[stream])
    );
  end

  // Bank arbiters
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    bank_arbiter #(
      .BANK(bank)
    ) u_arbiter (
      .clk          (clk),
      .rst          (bank_rst[bank]),
      .scan_en      (scan_en),
      .window_open  (window_open[bank]),
      .window_parity(window_parity[bank]),
      .shown_valid  (shown_valid),
      .shown_slot   (shown_slot),
      .shown_bank   (shown_bank),
      .shown_parity (shown_parity),
      .shown_cell   (shown_cell),
      .grant_valid  (grant_valid[bank]),
      .grant_queue  (grant_queue[bank]),
      .grant_slot   (grant_slot[bank]),
      .grant_parity (grant_parity[bank]),
      .update_valid (update_valid[bank]),
      .update_ram   (update_ram[bank]),
      .update_row   (update_row[bank]),
      .update_energy(update_energy[bank])
    );
  end

  // Pops from the registered grants
  logic [STREAMS*SLOTS-1:0] pop_any;

  always_comb begin
    pop_any = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      pop_any |= (STREAMS*SLOTS)'(grant_valid[bank]) << {grant_queue[bank], grant_slot[bank]};
    end
  end

  assign pop = pop_any;

  // Drops per bank and cycle, at most two from every queue
  logic [BANKS-1:0][5:0] drop_sum;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      drop_sum[bank] = '0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        drop_sum[bank] += 6'(arrival_drop[stream] && arrival_drop_bank[stream] == 4'(bank));
        drop_sum[bank] += 6'(flush_drop[stream] && flush_drop_bank[stream] == 4'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_rst[bank]) begin
        drop_active[bank] <= 1'b0;
      end else begin
        drop_active[bank] <= drop_sum[bank] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    drop_count <= drop_sum;
  end

  // No slot is granted by two banks or in two cycles in a row, and every grant pops
  // a cell of the window's parity
  grant_single : assert property (@(posedge clk) disable iff (bank_rst[0])
    $countones(pop_any) == $countones(grant_valid));

  grant_not_repeated : assert property (@(posedge clk) disable iff (bank_rst[0])
    (pop_any & $past(pop_any)) == '0);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_parity_check
    grant_parity_matches : assert property (@(posedge clk) disable iff (bank_rst[bank])
      grant_valid[bank] |-> slot_parity[grant_queue[bank]][grant_slot[bank]] == grant_parity[bank]);
  end

endmodule
