// Accumulator bank for one phi column, over two RAMs that take turns by BX parity.
// Every update reads its row, adds the energy with 16-bit saturation in the next cycle and
// writes the sum back in the cycle after. The add stage takes its operand from the write in
// flight or from the write of the cycle before when they hold the same RAM and row, and these
// selects are settled one cycle early. The readout reads a row and clears it in the next
// cycle through the write port, so that the forwarding also sees the clears.
module hist_bank
  import tcb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   update_valid,
  input  logic                   update_ram,
  input  logic [4:0]             update_row,
  input  logic [ENERGY_BITS-1:0] update_energy,

  input  logic                   readout_read,
  input  logic                   readout_ram,
  input  logic [4:0]             readout_row,
  input  logic                   readout_show,

  output logic [SUM_BITS-1:0]    readout_word,
  output logic                   readout_load
);

  localparam logic [SUM_BITS:0] SUM_LIMIT = {1'b0, {SUM_BITS{1'b1}}};

  logic [1:0]                read_enable;
  logic [1:0][4:0]           read_address;
  logic [1:0][SUM_BITS-1:0]  read_data;
  logic [1:0]                write_enable;
  logic [1:0][4:0]           write_address;
  logic [1:0][SUM_BITS-1:0]  write_word;

  logic                      add_valid;
  logic                      add_ram;
  logic [4:0]                add_row;
  logic [ENERGY_BITS-1:0]    add_energy;
  logic                      add_from_write;
  logic                      add_from_previous;
  logic                      add_from_clear;

  logic                      write_valid;
  logic                      write_ram;
  logic [4:0]                write_row;
  logic [SUM_BITS-1:0]       write_sum;
  logic [SUM_BITS-1:0]       previous_sum;

  logic                      clear_valid;
  logic                      clear_ram;
  logic [4:0]                clear_row;

  logic                      show_ram;
  logic [1:0]                dirty;

  // RAM read ports
  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      read_enable[ram] = (update_valid && update_ram == 1'(ram)) || (readout_read && readout_ram == 1'(ram));
      read_address[ram] = (readout_read && readout_ram == 1'(ram)) ? readout_row : update_row;
    end
  end

  // Forward selects for the add stage of the next cycle
  logic hit_add;
  logic hit_write;
  logic hit_clear;

  assign hit_add = add_valid && add_ram == update_ram && add_row == update_row;
  assign hit_write = write_valid && write_ram == update_ram && write_row == update_row;
  assign hit_clear = clear_valid && clear_ram == update_ram && clear_row == update_row;

  // Add stage
  logic add_clk;

  clock_gate u_add_gate (
    .clk        (clk),
    .enable     (update_valid),
    .test_enable(scan_en),
    .gated_clk  (add_clk)
  );

  always_ff @(posedge clk) begin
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
    add_from_previous <= hit_write;
    add_from_clear <= hit_clear;
  end

  // Saturating sum with the upper byte added for both carries, because the RAM word arrives
  // late in the cycle and a plain ripple adder leaves no room for the wires
  function automatic logic [SUM_BITS-1:0] saturating_sum(input logic [SUM_BITS-1:0] word,
                                                         input logic [ENERGY_BITS-1:0] energy);
    logic [8:0] low;
    logic [8:0] high_without_carry;
    logic [8:0] high_with_carry;
    logic [8:0] high;
    low = {1'b0, word[7:0]} + {1'b0, energy[7:0]};
    high_without_carry = {1'b0, word[15:8]} + {2'b00, energy[14:8]};
    high_with_carry = {1'b0, word[15:8]} + {2'b00, energy[14:8]} + 9'd1;
    high = low[8] ? high_with_carry : high_without_carry;
    saturating_sum = high[8] ? SUM_LIMIT[SUM_BITS-1:0] : {high[7:0], low[7:0]};
  endfunction

  logic [SUM_BITS-1:0] ram_word;
  logic [SUM_BITS-1:0] forward_word;
  logic                use_forward;
  logic [SUM_BITS-1:0] sum;

  assign ram_word = add_ram ? read_data[1] : read_data[0];
  assign forward_word = add_from_write ? write_sum : (add_from_previous ? previous_sum : '0);
  assign use_forward = add_from_write || add_from_previous || add_from_clear;
  assign sum = saturating_sum(use_forward ? forward_word : ram_word, add_energy);

  // Write stage
  logic write_clk;
  logic previous_clk;

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (add_valid),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  clock_gate u_previous_gate (
    .clk        (clk),
    .enable     (write_valid),
    .test_enable(scan_en),
    .gated_clk  (previous_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    write_ram <= add_ram;
    write_row <= add_row;
    write_sum <= sum;
  end

  always_ff @(posedge previous_clk) begin
    previous_sum <= write_sum;
  end

  // Readout clears, one cycle behind the read of the same row
  logic clear_clk;

  clock_gate u_clear_gate (
    .clk        (clk),
    .enable     (readout_read),
    .test_enable(scan_en),
    .gated_clk  (clear_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= readout_read;
    end
  end

  always_ff @(posedge clear_clk) begin
    clear_ram <= readout_ram;
    clear_row <= readout_row;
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
      .clk          (clk),
      .read_enable  (read_enable[ram]),
      .read_address (read_address[ram]),
      .read_data    (read_data[ram]),
      .write_enable (write_enable[ram]),
      .write_address(write_address[ram]),
      .write_data   (write_word[ram])
    );
  end

  // A RAM that no update has written since its last readout holds only zeros, and then
  // the output stages need not load its rows. Both RAMs count as written after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      dirty <= 2'b11;
    end else begin
      for (int ram = 0; ram < 2; ram++) begin
        if (write_valid && write_ram == 1'(ram)) begin
          dirty[ram] <= 1'b1;
        end else if (readout_read && readout_ram == 1'(ram) && readout_row == 5'(ROWS - 1)) begin
          dirty[ram] <= 1'b0;
        end
      end
    end
  end

  assign readout_load = readout_show && dirty[readout_ram];

  // Readout word, one cycle after the read
  always_ff @(posedge clk) begin
    show_ram <= readout_ram;
  end

  assign readout_word = show_ram ? read_data[1] : read_data[0];

  // One access per port and RAM, and no update once a RAM's readout has begun
  logic [1:0] readout_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_busy <= 2'b00;
    end else begin
      for (int ram = 0; ram < 2; ram++) begin
        if (readout_read && readout_ram == 1'(ram)) begin
          readout_busy[ram] <= readout_row != 5'(ROWS - 1);
        end
      end
    end
  end

  read_port_single : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(update_valid && readout_read && update_ram == readout_ram));

  write_port_single : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(write_valid && clear_valid && write_ram == clear_ram));

  logic [1:0] readout_begun;

  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      readout_begun[ram] = readout_busy[ram] || (readout_read && readout_ram == 1'(ram));
    end
  end

  update_before_readout : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(update_valid && readout_begun[update_ram]) && !(write_valid && readout_begun[write_ram]));

endmodule
