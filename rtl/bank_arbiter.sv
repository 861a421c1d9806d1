// Grant logic of one bank. Each queue shows two cells, and the bank takes, round robin over
// the queues, one shown cell of its phi column that the queue marks eligible for the open
// window, the lower position of a queue first. The grant is registered; it pops the cell
// in the next cycle, while the cell's row and energy move into the update register. The
// queue still shows the cell granted in the cycle before, maybe at the other position, and
// tells where it went, so the bank masks it there.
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
  input  logic [2*STREAMS-1:0][1:0]     shown_moved,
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
  logic               granted_second;

  always_comb begin
    for (int queue = 0; queue < STREAMS; queue++) begin
      grant[2*queue] = granted_queue[queue] && !granted_second;
      grant[2*queue+1] = granted_queue[queue] && granted_second;
    end
  end

  // Requests per queue, the lower position first
  logic [STREAMS-1:0] request;
  logic [STREAMS-1:0] take_second;

  always_comb begin
    for (int queue = 0; queue < STREAMS; queue++) begin
      logic [1:0] wanted;
      for (int position = 0; position < 2; position++) begin
        logic repeated;
        repeated = (grant[2*queue] && shown_moved[2*queue+position][0])
                   || (grant[2*queue+1] && shown_moved[2*queue+position][1]);
        wanted[position] = shown_eligible[2*queue+position] && shown_bank[2*queue+position] == 4'(BANK)
                           && !repeated;
      end
      request[queue] = wanted != 2'b00;
      take_second[queue] = !wanted[0];
    end
  end

  // Round robin over the queues, from the one after the last granted queue. The pointer
  // follows the grant register one cycle late, so the queue granted in the cycle before
  // also comes in directly.
  logic [STREAMS-1:0]   pointer_mask;
  logic [STREAMS-1:0]   priority_mask;
  logic [STREAMS-1:0]   upper_request;
  logic [STREAMS-1:0]   pick;

  always_comb begin
    for (int queue = 0; queue < STREAMS; queue++) begin
      priority_mask[queue] = grant_any ? (granted_queue & ((STREAMS'(1) << queue) - 1'b1)) != '0
                                       : pointer_mask[queue];
    end
  end

  // Lowest set bit in groups of four, so that the search is four gates deep rather than a
  // carry chain across all queues
  function automatic logic [STREAMS-1:0] lowest(input logic [STREAMS-1:0] bits);
    logic [STREAMS/4-1:0] group_any;
    logic [STREAMS/4-1:0] group_first;
    logic [STREAMS/4-1:0] ahead_any;
    for (int group = 0; group < STREAMS / 4; group++) begin
      group_any[group] = bits[4*group+:4] != 4'd0;
    end
    ahead_any = '0;
    for (int group = 1; group < STREAMS / 4; group++) begin
      ahead_any[group] = ahead_any[group-1] || group_any[group-1];
    end
    group_first = group_any & ~ahead_any;
    for (int group = 0; group < STREAMS / 4; group++) begin
      logic [3:0] part;
      part = bits[4*group+:4];
      lowest[4*group+:4] = (part & ~{part[2:0] | {part[1:0], 1'b0} | {part[0], 2'b00}, 1'b0})
                           & {4{group_first[group]}};
    end
  endfunction

  assign upper_request = request & priority_mask;
  assign pick = upper_request != '0 ? lowest(upper_request) : lowest(request);

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_queue <= '0;
      grant_any <= 1'b0;
      pointer_mask <= '0;
    end else begin
      granted_queue <= pick;
      grant_any <= request != '0;
      if (grant_any) begin
        pointer_mask <= priority_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    granted_second <= (pick & take_second) != '0;
    grant_parity <= window_parity;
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

  // Held inverted, because the kit's flops have an inverting output only and the RAM
  // address pins behind this register need the true value
  logic [20:0] update_inverted;

  always_ff @(posedge update_clk) begin
    update_inverted <= ~{grant_parity, granted_cell};
  end

  assign {update_ram, update_row, update_energy} = ~update_inverted;

  grant_one_hot : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(grant) && (grant != '0) == grant_any);

endmodule
