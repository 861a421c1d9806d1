// Grant logic of one bank. Each queue shows two cells, and the bank takes, round robin over
// the queues, one shown cell of its phi column that the queue marks eligible for the open
// window, the lower position of a queue first. The grant is registered one-hot, a bit per
// shown position, so that every pop and mask comes straight from a register. It pops the
// cell in the next cycle while the cell's row and energy move into the update register. The
// queue still shows the cell granted in the cycle before, maybe at the other position, and
// tells where it went, so the bank masks it there.
module bank_arbiter
  import tcb_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                            clk,
  input  logic                                            bank_clk,
  input  logic                                            bank_enable,
  input  logic                                            rst,
  input  logic                                            scan_en,
  input  logic                                            window_parity,
  input  logic                                            queues_busy,

  input  logic [SHOWN_SLOTS*STREAMS-1:0]                  shown_eligible,
  input  logic [SHOWN_SLOTS*STREAMS-1:0][PHI_BITS-1:0]    shown_bank,
  input  logic [SHOWN_SLOTS*STREAMS-1:0][1:0]             shown_moved,
  input  logic [SHOWN_SLOTS*STREAMS-1:0][UPDATE_BITS-1:0] shown_cell,

  output logic [SHOWN_SLOTS*STREAMS-1:0]                  grant,
  output logic                                            grant_any,

  output logic                                            update_valid,
  output logic                                            update_ram,
  output logic [ROW_BITS-1:0]                             update_row,
  output logic [ENERGY_BITS-1:0]                          update_energy
);

  localparam int CANDIDATES = SHOWN_SLOTS * STREAMS;
  localparam int GROUPS = STREAMS / 4;

  logic grant_parity;

  // Requests per queue, the lower position first
  logic [STREAMS-1:0] request;
  logic [STREAMS-1:0] take_first;

  always_comb begin
    for (int queue = 0; queue < STREAMS; queue++) begin
      logic [1:0] wanted;
      for (int position = 0; position < 2; position++) begin
        logic repeated;
        repeated = (grant[2*queue] && shown_moved[2*queue+position][0])
                   || (grant[2*queue+1] && shown_moved[2*queue+position][1]);
        wanted[position] = shown_eligible[2*queue+position] && shown_bank[2*queue+position] == PHI_BITS'(BANK)
                           && !repeated;
      end
      request[queue] = wanted != 2'b00;
      take_first[queue] = wanted[0];
    end
  end

  // Round robin over the queues, from the one after the last granted queue. The pointer
  // follows the grant register one cycle late, so the queue granted in the cycle before
  // also comes in directly, beside the requests. The lowest request is found in groups of
  // four queues rather than by a carry chain across all of them.
  function automatic logic [STREAMS-1:0] lowest(input logic [STREAMS-1:0] bits);
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] ahead_any;
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = bits[4*group+:4] != 4'd0;
    end
    ahead_any[0] = 1'b0;
    for (int group = 1; group < GROUPS; group++) begin
      ahead_any[group] = ahead_any[group-1] || group_any[group-1];
    end
    for (int group = 0; group < GROUPS; group++) begin
      logic [3:0] part;
      part = bits[4*group+:4];
      lowest[4*group+:4] = (part & ~{part[2:0] | {part[1:0], 1'b0} | {part[0], 2'b00}, 1'b0})
                           & {4{!ahead_any[group]}};
    end
  endfunction

  logic [STREAMS-1:0] granted_queue;
  logic [STREAMS-1:0] pointer_mask;
  logic [STREAMS-1:0] priority_mask;
  logic [STREAMS-1:0] upper_request;
  logic [STREAMS-1:0] pick;

  always_comb begin
    for (int queue = 0; queue < STREAMS; queue++) begin
      granted_queue[queue] = grant[2*queue] || grant[2*queue+1];
    end
    for (int queue = 0; queue < STREAMS; queue++) begin
      priority_mask[queue] = grant_any ? (granted_queue & ((STREAMS'(1) << queue) - 1'b1)) != '0
                                       : pointer_mask[queue];
    end
  end

  assign upper_request = request & priority_mask;
  assign pick = upper_request != '0 ? lowest(upper_request) : lowest(request);

  // Grant clock. A queue shows a cell only while its busy register is set, so the grants
  // can change only then or while a grant is held.
  logic grant_enable;
  logic grant_clk;

  assign grant_enable = queues_busy || grant_any || rst;

  clock_gate u_grant_gate (
    .clk        (clk),
    .enable     (grant_enable),
    .test_enable(scan_en),
    .gated_clk  (grant_clk)
  );

  // The grant is held inverted, because the kit's flops have an inverting output only and
  // every grant bit drives its pop and the update select in true form
  logic [CANDIDATES-1:0] grant_inverted;

  always_ff @(posedge grant_clk) begin
    if (rst) begin
      grant_inverted <= '1;
      grant_any <= 1'b0;
      pointer_mask <= '0;
    end else begin
      for (int queue = 0; queue < STREAMS; queue++) begin
        grant_inverted[2*queue] <= !(pick[queue] && take_first[queue]);
        grant_inverted[2*queue+1] <= !(pick[queue] && !take_first[queue]);
      end
      grant_any <= request != '0;
      if (grant_any) begin
        pointer_mask <= priority_mask;
      end
    end
  end

  assign grant = ~grant_inverted;

  // The parity is needed only with a grant, so it is taken only with a request
  always_ff @(posedge grant_clk) begin
    if (request != '0) begin
      grant_parity <= window_parity;
    end
  end

  // Update register, loaded from the granted position
  logic [UPDATE_BITS-1:0] granted_cell;

  always_comb begin
    granted_cell = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      granted_cell |= shown_cell[candidate] & {UPDATE_BITS{grant[candidate]}};
    end
  end

  logic update_clk;

  clock_gate u_update_gate (
    .clk        (bank_clk),
    .enable     (grant_any),
    .test_enable(scan_en),
    .gated_clk  (update_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= grant_any;
    end
  end

  // Held inverted, because the kit's flops have an inverting output only and the RAM
  // address pins behind this register need the true value
  logic [UPDATE_BITS:0] update_inverted;

  always_ff @(posedge update_clk) begin
    update_inverted <= ~{grant_parity, granted_cell};
  end

  assign {update_ram, update_row, update_energy} = ~update_inverted;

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

  grant_one_hot : assert property (@(posedge clk) disable iff (!reset_seen || rst)
    $onehot0(grant) && (grant != '0) == grant_any);

  // Each gate is closed only where no register behind it would change
  grant_gate_held : assert property (@(posedge clk) disable iff (!reset_seen)
    !grant_enable |-> request == '0);

  bank_gate_held : assert property (@(posedge clk) disable iff (!reset_seen)
    !bank_enable |-> !rst && !grant_any && !update_valid);

endmodule
