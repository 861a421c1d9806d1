// Grant logic of one bank. Each queue shows two cells, and the bank takes, round robin over
// the queues, one shown cell of its phi column that the queue marks eligible for the open
// window, the lower position of a queue first. The grant is a registered one-hot over the
// 32 positions. It pops the cell in the next cycle, while the cell's row and energy move
// into the update register. The granted cell is still shown until its pop, and it may have
// changed position by then, so the bank skips that whole queue for one cycle.
module bank_arbiter
  import tcb_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          window_parity,

  input  logic [2*STREAMS-1:0]          shown_eligible,
  input  logic [2*STREAMS-1:0][3:0]     shown_bank,
  input  logic [2*STREAMS-1:0][19:0]    shown_cell,

  output logic [2*STREAMS-1:0]          grant,

  output logic                          update_valid,
  output logic                          update_ram,
  output logic [4:0]                    update_row,
  output logic [ENERGY_BITS-1:0]        update_energy
);

  logic               grant_any;
  logic               grant_parity;
  logic [STREAMS-1:0] granted_queue;

  always_comb begin
    for (int queue = 0; queue < STREAMS; queue++) begin
      granted_queue[queue] = grant[2*queue] || grant[2*queue+1];
    end
  end

  // Requests per queue, the lower position first
  logic [STREAMS-1:0] request;
  logic [STREAMS-1:0] take_second;

  always_comb begin
    for (int queue = 0; queue < STREAMS; queue++) begin
      logic [1:0] wanted;
      for (int position = 0; position < 2; position++) begin
        wanted[position] = shown_eligible[2*queue+position] && shown_bank[2*queue+position] == 4'(BANK);
      end
      request[queue] = wanted != 2'b00 && !granted_queue[queue];
      take_second[queue] = !wanted[0];
    end
  end

  // Round robin over the queues, from the one after the queue granted in the cycle before.
  // After a cycle without a grant the search starts at queue 0.
  logic [STREAMS-1:0]   priority_mask;
  logic [2*STREAMS-1:0] both;
  logic [2*STREAMS-1:0] first_of_both;
  logic [STREAMS-1:0]   pick;

  always_comb begin
    for (int queue = 0; queue < STREAMS; queue++) begin
      priority_mask[queue] = (granted_queue & ((STREAMS'(1) << queue) - 1'b1)) != '0;
    end
  end

  assign both = {request, request & priority_mask};
  assign first_of_both = both & (~both + 1'b1);
  assign pick = first_of_both[STREAMS-1:0] | first_of_both[2*STREAMS-1:STREAMS];

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
      grant_any <= 1'b0;
      grant_parity <= 1'b0;
    end else begin
      for (int queue = 0; queue < STREAMS; queue++) begin
        grant[2*queue] <= pick[queue] && !take_second[queue];
        grant[2*queue+1] <= pick[queue] && take_second[queue];
      end
      grant_any <= request != '0;
      grant_parity <= window_parity;
    end
  end

  // Update register, loaded from the granted position
  logic [19:0] granted_cell;

  always_comb begin
    granted_cell = '0;
    for (int candidate = 0; candidate < 2 * STREAMS; candidate++) begin
      granted_cell |= shown_cell[candidate] & {20{grant[candidate]}};
    end
  end

  logic update_clk;

  clock_gate u_update_gate (
    .clk        (clk),
    .enable     (grant_any),
    .test_enable(scan_en),
    .gated_clk  (update_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= grant_any;
    end
  end

  always_ff @(posedge update_clk) begin
    update_ram <= grant_parity;
    update_row <= granted_cell[19:15];
    update_energy <= granted_cell[14:0];
  end

  grant_one_hot : assert property (@(posedge clk) disable iff (rst)
    $onehot0(grant) && (grant != '0) == grant_any);

endmodule
