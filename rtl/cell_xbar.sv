// Crossbar from the 16 partition streams to the 16 banks. Each stream has its own queue,
// every bank grants from the two cells that each queue shows, and a grant pops its cell in
// the next cycle. Dropped cells are summed per bank and cycle for the DROPS counters.
module cell_xbar
  import tcb_pkg::*;
(
  input  logic                                clk,
  input  logic                                bank_clk,
  input  logic                                bank_enable,
  input  logic                                scan_en,

  input  logic [STREAMS-1:0]                  queue_rst,
  input  logic [STREAMS-1:0]                  queue_port_rst,
  input  logic [STREAMS-1:0][1:0]             queue_live,
  input  logic [STREAMS-1:0][1:0]             queue_flush,
  input  logic [STREAMS-1:0]                  queue_window_open,
  input  logic [STREAMS-1:0]                  queue_window_parity,
  input  logic [STREAMS-1:0]                  cell_valid,
  input  logic [STREAMS-1:0]                  cell_parity,
  input  logic [STREAMS-1:0][CELL_BITS-1:0]   cell_data,

  input  logic [BANKS-1:0]                    bank_rst,
  input  logic                                rst_ahead,
  input  logic [BANKS-1:0]                    window_parity,

  output logic [BANKS-1:0]                    update_valid,
  output logic [BANKS-1:0]                    update_ram,
  output logic [BANKS-1:0][ROW_BITS-1:0]      update_row,
  output logic [BANKS-1:0][ENERGY_BITS-1:0]   update_energy,

  output logic [BANKS-1:0][4:0]               drop_count,
  output logic [BANKS-1:0]                    drop_active,

  output logic [STREAMS-1:0]                  queue_busy,
  output logic [BANKS-1:0]                    grant_any
);

  localparam int CANDIDATES = SHOWN_SLOTS * STREAMS;

  logic [CANDIDATES-1:0]                  shown_eligible;
  logic [CANDIDATES-1:0][PHI_BITS-1:0]    shown_bank;
  logic [CANDIDATES-1:0][1:0]             shown_moved;
  logic [CANDIDATES-1:0][UPDATE_BITS-1:0] shown_cell;
  logic [CANDIDATES-1:0]                  pop;
  logic [STREAMS-1:0]                     drop;
  logic [STREAMS-1:0][PHI_BITS-1:0]       drop_bank;
  logic [BANKS-1:0][CANDIDATES-1:0]       grant;

  // Stream queues
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_queue
    xbar_queue u_queue (
      .clk               (clk),
      .rst               (queue_rst[stream]),
      .port_rst          (queue_port_rst[stream]),
      .scan_en           (scan_en),
      .live              (queue_live[stream]),
      .flush_ready       (queue_flush[stream]),
      .window_open       (queue_window_open[stream]),
      .window_parity     (queue_window_parity[stream]),
      .cell_valid        (cell_valid[stream]),
      .cell_parity       (cell_parity[stream]),
      .cell_data         (cell_data[stream]),
      .pop               (pop[SHOWN_SLOTS*stream+:SHOWN_SLOTS]),
      .shown_eligible    (shown_eligible[SHOWN_SLOTS*stream+:SHOWN_SLOTS]),
      .shown_bank        (shown_bank[SHOWN_SLOTS*stream+:SHOWN_SLOTS]),
      .shown_moved       (shown_moved[SHOWN_SLOTS*stream+:SHOWN_SLOTS]),
      .shown_cell        (shown_cell[SHOWN_SLOTS*stream+:SHOWN_SLOTS]),
      .drop              (drop[stream]),
      .drop_bank         (drop_bank[stream]),
      .busy              (queue_busy[stream])
    );
  end

  // Bank arbiters
  logic queues_busy;

  assign queues_busy = queue_busy != '0;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    bank_arbiter #(
      .BANK(bank)
    ) u_arbiter (
      .clk           (clk),
      .bank_clk      (bank_clk),
      .bank_enable   (bank_enable),
      .rst           (bank_rst[bank]),
      .scan_en       (scan_en),
      .window_parity (window_parity[bank]),
      .queues_busy   (queues_busy),
      .shown_eligible(shown_eligible),
      .shown_bank    (shown_bank),
      .shown_moved   (shown_moved),
      .shown_cell    (shown_cell),
      .grant         (grant[bank]),
      .grant_any     (grant_any[bank]),
      .update_valid  (update_valid[bank]),
      .update_ram    (update_ram[bank]),
      .update_row    (update_row[bank]),
      .update_energy (update_energy[bank])
    );
  end

  // Pops: a shown position granted by any bank
  always_comb begin
    pop = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      pop |= grant[bank];
    end
  end

  // Drop events pass a relay register on their way across the band, then are summed per
  // bank and cycle, at most one from every queue. The path is clocked only while a drop
  // is on it. Its enable register is set a cycle ahead by a drop leaving a queue or the
  // relay, or by rst of the next cycle (rst_ahead, one register before the column copies).
  logic                             drop_busy;
  logic                             drop_enable;
  logic                             drop_clk;
  logic [STREAMS-1:0]               drop_relay;
  logic [STREAMS-1:0][PHI_BITS-1:0] drop_bank_relay;

  always_ff @(posedge clk) begin
    drop_busy <= drop != '0 || drop_relay != '0 || rst_ahead;
  end

  assign drop_enable = drop != '0 || drop_busy;

  clock_gate u_drop_gate (
    .clk        (clk),
    .enable     (drop_enable),
    .test_enable(scan_en),
    .gated_clk  (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (queue_rst[stream]) begin
        drop_relay[stream] <= 1'b0;
      end else begin
        drop_relay[stream] <= drop[stream];
      end
      if (drop[stream]) begin
        drop_bank_relay[stream] <= drop_bank[stream];
      end
    end
  end

  logic [BANKS-1:0][4:0] drop_sum;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      drop_sum[bank] = '0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        drop_sum[bank] += 5'(drop_relay[stream] && drop_bank_relay[stream] == PHI_BITS'(bank));
      end
    end
  end

  // drop_count is read only with drop_active, so it keeps its last sum between drops
  always_ff @(posedge drop_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_rst[bank]) begin
        drop_active[bank] <= 1'b0;
      end else begin
        drop_active[bank] <= drop_sum[bank] != '0;
      end
      if (drop_sum[bank] != '0) begin
        drop_count[bank] <= drop_sum[bank];
      end
    end
  end

  // No position is granted by two banks in one cycle
  logic [CANDIDATES-1:0][BANKS-1:0] granted_by;

  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        granted_by[candidate][bank] = grant[bank][candidate];
      end
    end
  end

  // Checks, armed once rst has been high at two edges in a row. A random start can show rst
  // at one edge before the reset from the port arrives, and must not arm them.
  logic rst_previous = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    rst_previous <= queue_rst[0];
    if (queue_rst[0] && rst_previous) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_check
    grant_single : assert property (@(posedge clk)
      disable iff (!reset_seen || queue_rst[candidate / SHOWN_SLOTS])
      $onehot0(granted_by[candidate]));
  end

  // The drop gate is closed only where no register of the path would change
  drop_path_held : assert property (@(posedge clk) disable iff (!reset_seen)
    !drop_enable |-> drop_relay == '0 && drop_active == '0 && queue_rst == '0 && bank_rst == '0);

endmodule
