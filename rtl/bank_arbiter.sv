// Grant logic of one bank. In every cycle of its window the bank picks, round robin, one of
// the 32 shown slots that holds a cell of its phi column and of the window's parity. The
// grant is registered and goes back to the queue as a pop; in the same cycle the cell's
// row and energy are taken from the queue into the update register. The slot granted in
// the cycle before is masked, because its queue still shows it until the pop.
module bank_arbiter
  import tcb_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          window_open,
  input  logic                          window_parity,

  input  logic [2*STREAMS-1:0]          shown_valid,
  input  logic [2*STREAMS-1:0][2:0]     shown_slot,
  input  logic [2*STREAMS-1:0][3:0]     shown_bank,
  input  logic [2*STREAMS-1:0]          shown_parity,
  input  logic [2*STREAMS-1:0][19:0]    shown_cell,

  output logic                          grant_valid,
  output logic [3:0]                    grant_queue,
  output logic [2:0]                    grant_slot,
  output logic                          grant_parity,

  output logic                          update_valid,
  output logic                          update_ram,
  output logic [4:0]                    update_row,
  output logic [ENERGY_BITS-1:0]        update_energy
);

  localparam int CANDIDATES = 2 * STREAMS;

  logic [4:0] grant_index;
  logic [4:0] last_index;

  assign grant_queue = grant_index[4:1];

  // Requests
  logic [CANDIDATES-1:0] request;

  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      logic repeated;
      repeated = grant_valid && grant_index[4:1] == 4'(candidate / 2) && grant_slot == shown_slot[candidate];
      request[candidate] = window_open && shown_valid[candidate] && !repeated
                           && shown_bank[candidate] == 4'(BANK) && shown_parity[candidate] == window_parity;
    end
  end

  // Round robin from the candidate after the last grant
  logic [CANDIDATES-1:0] upper_mask;
  logic [CANDIDATES-1:0] upper_request;
  logic [CANDIDATES-1:0] pick_from;
  logic [CANDIDATES-1:0] pick;
  logic [4:0]            pick_index;

  assign upper_mask = ~((CANDIDATES'(2) << last_index) - 1'b1);
  assign upper_request = request & upper_mask;
  assign pick_from = upper_request != '0 ? upper_request : request;
  assign pick = pick_from & (~pick_from + 1'b1);

  always_comb begin
    pick_index = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (pick[candidate]) begin
        pick_index |= 5'(candidate);
      end
    end
  end

  // Grant register
  logic [2:0] pick_slot;

  always_comb begin
    pick_slot = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (pick[candidate]) begin
        pick_slot |= shown_slot[candidate];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      last_index <= 5'(CANDIDATES - 1);
    end else begin
      grant_valid <= request != '0;
      if (request != '0) begin
        last_index <= pick_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_index <= pick_index;
    grant_slot <= pick_slot;
    grant_parity <= window_parity;
  end

  // Update register, loaded from the granted queue position
  logic [19:0] granted_cell;

  always_comb begin
    granted_cell = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (grant_index == 5'(candidate)) begin
        granted_cell = shown_cell[candidate];
      end
    end
  end

  logic update_clk;

  clock_gate u_update_gate (
    .clk        (clk),
    .enable     (grant_valid),
    .test_enable(scan_en),
    .gated_clk  (update_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= grant_valid;
    end
  end

  always_ff @(posedge update_clk) begin
    update_ram <= grant_parity;
    update_row <= granted_cell[19:15];
    update_energy <= granted_cell[14:0];
  end

  grant_in_window : assert property (@(posedge clk) disable iff (rst)
    request != '0 |-> window_open && shown_parity[pick_index] == window_parity
                      && shown_bank[pick_index] == 4'(BANK));

endmodule
