// Accumulator bank for one phi column, over two RAMs that take turns by BX parity.
// Every update reads its row, adds the energy in the next cycle and writes the sum back,
// saturated to 16 bits, in the cycle after. The add stage takes its operand from the write
// in flight or from the write of the cycle before when they hold the same RAM and row, and
// these selects are settled one cycle early. The readout reads a row and clears it in the
// next cycle through the write port, so that the forwarding also sees the clears. A RAM
// that no update has written since its last readout holds only zeros, and its readout
// then neither reads nor clears.
module hist_bank
  import tcb_pkg::*;
(
  input  logic                   clk,
  input  logic                   bank_clk,
  input  logic                   bank_enable,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   update_valid,
  input  logic                   update_ram,
  input  logic [ROW_BITS-1:0]    update_row,
  input  logic [ENERGY_BITS-1:0] update_energy,

  input  logic                   readout_read,
  input  logic                   readout_ram,
  input  logic [ROW_BITS-1:0]    readout_row,
  input  logic                   readout_show,

  output logic [SUM_BITS-1:0]    readout_word,
  output logic                   readout_load,

  output logic                   busy,
  output logic                   dirty_ahead
);

  logic [1:0]                read_enable;
  logic [1:0][ROW_BITS-1:0]  read_address;
  logic [1:0][SUM_BITS-1:0]  read_data;
  logic [1:0]                write_enable;
  logic [1:0][ROW_BITS-1:0]  write_address;
  logic [1:0][SUM_BITS-1:0]  write_word;

  logic                      add_valid;
  logic                      add_ram;
  logic [ROW_BITS-1:0]       add_row;
  logic [ENERGY_BITS-1:0]    add_energy;
  logic                      add_from_write;
  logic                      add_from_previous;
  logic [1:0]                add_from_ram;

  logic                      write_valid;
  logic                      write_ram;
  logic [ROW_BITS-1:0]       write_row;
  logic [SUM_BITS-1:0]       write_total;
  logic                      write_overflow;
  logic [SUM_BITS-1:0]       write_sum;
  logic [SUM_BITS-1:0]       previous_sum;

  logic                      clear_valid;
  logic                      clear_ram;
  logic [ROW_BITS-1:0]       clear_row;

  logic                      show_ram;
  logic [1:0]                dirty;
  logic [1:0]                dirty_next;
  logic                      readout_active;

  assign readout_active = readout_read && dirty[readout_ram];

  // RAM read ports
  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      read_enable[ram] = (update_valid && update_ram == 1'(ram)) || (readout_active && readout_ram == 1'(ram));
      read_address[ram] = (readout_active && readout_ram == 1'(ram)) ? readout_row : update_row;
    end
  end

  // Operand selects for the add stage of the next cycle, one-hot, so that the RAM word
  // meets a single gate on its way to the adder
  logic hit_add;
  logic hit_write;
  logic hit_clear;
  logic from_ram;

  assign hit_add = add_valid && add_ram == update_ram && add_row == update_row;
  assign hit_write = write_valid && write_ram == update_ram && write_row == update_row;
  assign hit_clear = clear_valid && clear_ram == update_ram && clear_row == update_row;
  assign from_ram = !hit_add && !hit_write && !hit_clear;

  // Add stage
  logic add_clk;

  clock_gate u_add_gate (
    .clk        (bank_clk),
    .enable     (update_valid),
    .test_enable(scan_en),
    .gated_clk  (add_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= update_valid;
    end
  end

  always_ff @(posedge add_clk) begin
    add_ram <= update_ram;
    add_row <= update_row;
    add_energy <= update_energy;
    add_from_write <= hit_add;
    add_from_previous <= !hit_add && hit_write;
    add_from_ram[0] <= from_ram && !update_ram;
    add_from_ram[1] <= from_ram && update_ram;
  end

  // Sum, with the upper byte added for both carries, because the RAM word arrives late in
  // the cycle and a plain ripple adder leaves no room for the wires. The saturation is left
  // to the write stage, so that the carry out drives one register and not all 16 bits. A
  // sum forwarded from the write stage goes in unsaturated and passes its overflow on,
  // which gives the same result.
  function automatic logic [SUM_BITS:0] split_sum(input logic [SUM_BITS-1:0] word,
                                                   input logic [ENERGY_BITS-1:0] energy);
    logic [8:0] low;
    logic [8:0] high_without_carry;
    logic [8:0] high_with_carry;
    low = {1'b0, word[7:0]} + {1'b0, energy[7:0]};
    high_without_carry = {1'b0, word[15:8]} + {2'b00, energy[14:8]};
    high_with_carry = {1'b0, word[15:8]} + {2'b00, energy[14:8]} + 9'd1;
    split_sum = {low[8] ? high_with_carry : high_without_carry, low[7:0]};
  endfunction

  logic [SUM_BITS-1:0] forward_word;
  logic [SUM_BITS-1:0] operand;
  logic [SUM_BITS-1:0] total;
  logic                carry;
  logic                overflow;

  assign forward_word = (write_total & {SUM_BITS{add_from_write}}) | (previous_sum & {SUM_BITS{add_from_previous}});
  assign operand = (read_data[0] & {SUM_BITS{add_from_ram[0]}}) | (read_data[1] & {SUM_BITS{add_from_ram[1]}})
                   | forward_word;
  assign {carry, total} = split_sum(operand, add_energy);
  assign overflow = carry || (add_from_write && write_overflow);

  // Write stage
  logic write_clk;
  logic previous_clk;

  clock_gate u_write_gate (
    .clk        (bank_clk),
    .enable     (add_valid),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  clock_gate u_previous_gate (
    .clk        (bank_clk),
    .enable     (write_valid),
    .test_enable(scan_en),
    .gated_clk  (previous_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    write_ram <= add_ram;
    write_row <= add_row;
    write_total <= total;
    write_overflow <= overflow;
  end

  assign write_sum = write_total | {SUM_BITS{write_overflow}};

  always_ff @(posedge previous_clk) begin
    previous_sum <= write_sum;
  end

  // Readout clears, one cycle behind the read of the same row
  logic clear_clk;

  clock_gate u_clear_gate (
    .clk        (bank_clk),
    .enable     (readout_active),
    .test_enable(scan_en),
    .gated_clk  (clear_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= readout_active;
    end
  end

  always_ff @(posedge clear_clk) begin
    clear_ram <= readout_ram;
    clear_row <= readout_row;
    show_ram <= readout_ram;
  end

  // RAM write ports
  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      logic clear_here;
      clear_here = clear_valid && clear_ram == 1'(ram);
      write_enable[ram] = clear_here || (write_valid && write_ram == 1'(ram));
      write_address[ram] = clear_here ? clear_row : write_row;
      write_word[ram] = clear_here ? '0 : write_sum;
    end
  end

  for (genvar ram = 0; ram < 2; ram++) begin : g_ram
    bank_ram u_ram (
      .clk          (bank_clk),
      .read_enable  (read_enable[ram]),
      .read_address (read_address[ram]),
      .read_data    (read_data[ram]),
      .write_enable (write_enable[ram]),
      .write_address(write_address[ram]),
      .write_data   (write_word[ram])
    );
  end

  // Written RAMs. Both count as written after reset, since their contents are unknown.
  // An update's write wins over the clear at the read of row 27 in the same cycle.
  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      if (rst) begin
        dirty_next[ram] = 1'b1;
      end else if (write_valid && write_ram == 1'(ram)) begin
        dirty_next[ram] = 1'b1;
      end else if (readout_read && readout_ram == 1'(ram) && readout_row == ROW_BITS'(ROWS - 1)) begin
        dirty_next[ram] = 1'b0;
      end else begin
        dirty_next[ram] = dirty[ram];
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    dirty <= dirty_next;
  end

  assign readout_load = readout_show && dirty[readout_ram];

  // Readout word, one cycle after the read
  assign readout_word = show_ram ? read_data[1] : read_data[0];

  // Activity for the bank group's enable register, which looks one cycle ahead
  assign busy = update_valid || add_valid || write_valid || clear_valid || readout_active;
  assign dirty_ahead = dirty_next != 2'b00;

  // Checks, armed once rst has been high at two edges in a row. A random start can show rst
  // at one edge before the reset from the port arrives, and must not arm them.
  // They ask for one access per port and RAM, and no update once a RAM's readout has begun.
  logic       rst_previous = 1'b0;
  logic       reset_seen = 1'b0;
  logic [1:0] readout_busy;

  always_ff @(posedge clk) begin
    rst_previous <= rst;
    if (rst && rst_previous) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_busy <= 2'b00;
    end else begin
      for (int ram = 0; ram < 2; ram++) begin
        if (readout_read && readout_ram == 1'(ram)) begin
          readout_busy[ram] <= readout_row != ROW_BITS'(ROWS - 1);
        end
      end
    end
  end

  read_port_single : assert property (@(posedge clk) disable iff (!reset_seen || rst)
    !(update_valid && readout_read && update_ram == readout_ram));

  write_port_single : assert property (@(posedge clk) disable iff (!reset_seen || rst)
    !(write_valid && clear_valid && write_ram == clear_ram));

  logic [1:0] readout_begun;

  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      readout_begun[ram] = readout_busy[ram] || (readout_read && readout_ram == 1'(ram));
    end
  end

  update_before_readout : assert property (@(posedge clk) disable iff (!reset_seen || rst)
    !(update_valid && readout_begun[update_ram]) && !(write_valid && readout_begun[write_ram]));

  // The bank group's gate is closed only where no register or RAM here would change
  bank_gate_held : assert property (@(posedge clk) disable iff (!reset_seen)
    !bank_enable |-> !rst && !busy && dirty_next == dirty);

endmodule
