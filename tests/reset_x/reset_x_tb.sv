`timescale 1ps/1fs
// Reset test of the whole block in four states, from power-up or after a scan shift
module reset_x_tb;

  localparam realtime CORE_PERIOD = 831.6;
  localparam realtime LANE_PERIOD = 3.75 * CORE_PERIOD;
  localparam realtime SCAN_PERIOD = 5000.0;
  localparam int LANES = 32;
  localparam int BANKS = 16;
  localparam int ROWS = 28;
  localparam int RESET_CYCLES = 12;
  localparam int RESET_LATENCY = 8;
  localparam int FIRST_STROBE = 60;
  localparam int RELEASE_LATENCY = 6;
  localparam int HIST_FIRST = 49;
  localparam int TABLE_INDEX = 37;
  localparam int GAIN_ONE = 256;

  // The two loaded BXs fall on both RAMs of every bank. Strobes stop after LAST_PERIOD.
  localparam int DATA_PERIOD = 28;
  localparam int LAST_PERIOD = DATA_PERIOD + 3;
  localparam int END_CYCLE = FIRST_STROBE + 30 * LAST_PERIOD + RELEASE_LATENCY + HIST_FIRST + ROWS + 10;

  // Run settings
  int      shift_cycles = 0;
  int      seed = 1;
  realtime run_start = 0;
  bit      running = 1'b0;
  bit      verbose = 1'b0;

  // Clocks. Lane edges lie on odd eighths of the core period, so none meets a core edge.
  logic        core_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic [31:0] rx_clk = '0;
  int          cycle = 0;

  initial begin
    wait (running);
    forever begin
      #(CORE_PERIOD / 2) core_clk = 1'b1;
      cycle++;
      #(CORE_PERIOD / 2) core_clk = 1'b0;
    end
  end

  // Ports
  logic         rst = 1'b1;
  logic         bx_strobe = 1'b0;
  logic [31:0]  lane_data [LANES];
  logic         lane_frame [LANES];
  logic [31:0]  cfg_req_data = '0;
  logic         cfg_req_valid = 1'b0;
  logic         cfg_rsp_ready = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;

  logic         cfg_req_ready;
  logic [31:0]  cfg_rsp_data;
  logic         cfg_rsp_valid;
  logic [255:0] hist_data;
  logic [11:0]  hist_bx;
  logic         hist_valid;
  logic [35:0]  scan_out;

  bassoon_tcb dut (
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .rx_clk_0(rx_clk[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_clk_4(rx_clk[4]),
    .rx_clk_5(rx_clk[5]),
    .rx_clk_6(rx_clk[6]),
    .rx_clk_7(rx_clk[7]),
    .rx_clk_8(rx_clk[8]),
    .rx_clk_9(rx_clk[9]),
    .rx_clk_10(rx_clk[10]),
    .rx_clk_11(rx_clk[11]),
    .rx_clk_12(rx_clk[12]),
    .rx_clk_13(rx_clk[13]),
    .rx_clk_14(rx_clk[14]),
    .rx_clk_15(rx_clk[15]),
    .rx_clk_16(rx_clk[16]),
    .rx_clk_17(rx_clk[17]),
    .rx_clk_18(rx_clk[18]),
    .rx_clk_19(rx_clk[19]),
    .rx_clk_20(rx_clk[20]),
    .rx_clk_21(rx_clk[21]),
    .rx_clk_22(rx_clk[22]),
    .rx_clk_23(rx_clk[23]),
    .rx_clk_24(rx_clk[24]),
    .rx_clk_25(rx_clk[25]),
    .rx_clk_26(rx_clk[26]),
    .rx_clk_27(rx_clk[27]),
    .rx_clk_28(rx_clk[28]),
    .rx_clk_29(rx_clk[29]),
    .rx_clk_30(rx_clk[30]),
    .rx_clk_31(rx_clk[31]),
    .lane_data_0(lane_data[0]),
    .lane_frame_0(lane_frame[0]),
    .lane_data_1(lane_data[1]),
    .lane_frame_1(lane_frame[1]),
    .lane_data_2(lane_data[2]),
    .lane_frame_2(lane_frame[2]),
    .lane_data_3(lane_data[3]),
    .lane_frame_3(lane_frame[3]),
    .lane_data_4(lane_data[4]),
    .lane_frame_4(lane_frame[4]),
    .lane_data_5(lane_data[5]),
    .lane_frame_5(lane_frame[5]),
    .lane_data_6(lane_data[6]),
    .lane_frame_6(lane_frame[6]),
    .lane_data_7(lane_data[7]),
    .lane_frame_7(lane_frame[7]),
    .lane_data_8(lane_data[8]),
    .lane_frame_8(lane_frame[8]),
    .lane_data_9(lane_data[9]),
    .lane_frame_9(lane_frame[9]),
    .lane_data_10(lane_data[10]),
    .lane_frame_10(lane_frame[10]),
    .lane_data_11(lane_data[11]),
    .lane_frame_11(lane_frame[11]),
    .lane_data_12(lane_data[12]),
    .lane_frame_12(lane_frame[12]),
    .lane_data_13(lane_data[13]),
    .lane_frame_13(lane_frame[13]),
    .lane_data_14(lane_data[14]),
    .lane_frame_14(lane_frame[14]),
    .lane_data_15(lane_data[15]),
    .lane_frame_15(lane_frame[15]),
    .lane_data_16(lane_data[16]),
    .lane_frame_16(lane_frame[16]),
    .lane_data_17(lane_data[17]),
    .lane_frame_17(lane_frame[17]),
    .lane_data_18(lane_data[18]),
    .lane_frame_18(lane_frame[18]),
    .lane_data_19(lane_data[19]),
    .lane_frame_19(lane_frame[19]),
    .lane_data_20(lane_data[20]),
    .lane_frame_20(lane_frame[20]),
    .lane_data_21(lane_data[21]),
    .lane_frame_21(lane_frame[21]),
    .lane_data_22(lane_data[22]),
    .lane_frame_22(lane_frame[22]),
    .lane_data_23(lane_data[23]),
    .lane_frame_23(lane_frame[23]),
    .lane_data_24(lane_data[24]),
    .lane_frame_24(lane_frame[24]),
    .lane_data_25(lane_data[25]),
    .lane_frame_25(lane_frame[25]),
    .lane_data_26(lane_data[26]),
    .lane_frame_26(lane_frame[26]),
    .lane_data_27(lane_data[27]),
    .lane_frame_27(lane_frame[27]),
    .lane_data_28(lane_data[28]),
    .lane_frame_28(lane_frame[28]),
    .lane_data_29(lane_data[29]),
    .lane_frame_29(lane_frame[29]),
    .lane_data_30(lane_data[30]),
    .lane_frame_30(lane_frame[30]),
    .lane_data_31(lane_data[31]),
    .lane_frame_31(lane_frame[31]),
    .rst(rst),
    .bx_strobe(bx_strobe),
    .cfg_req_data(cfg_req_data),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_ready(cfg_req_ready),
    .cfg_rsp_data(cfg_rsp_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_ready(cfg_rsp_ready),
    .hist_data(hist_data),
    .hist_bx(hist_bx),
    .hist_valid(hist_valid),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Stimulus plan. Strobe p comes in cycle FIRST_STROBE + 30p and, with the load of 0 that
  // rst leaves pending, counts BX p, so every frame of period p carries tag p.
  function automatic int strobe_cycle(input int period);
    return FIRST_STROBE + 30 * period;
  endfunction

  function automatic int release_cycle(input int period);
    return strobe_cycle(period) + RELEASE_LATENCY;
  endfunction

  function automatic int unsigned hash(input int unsigned a, input int unsigned b, input int unsigned c);
    int unsigned h;
    h = 32'h9e37_79b9 ^ a ^ (seed << 16);
    h = (h ^ (h >> 15)) * 32'h2c1b_3c6d;
    h = h ^ b;
    h = (h ^ (h >> 12)) * 32'h297a_2d39;
    h = h ^ c;
    h = (h ^ (h >> 15)) * 32'h2c1b_3c6d;
    return h ^ (h >> 16);
  endfunction

  function automatic bit data_period(input int period);
    return (period == DATA_PERIOD) || (period == DATA_PERIOD + 1);
  endfunction

  // Every lane's cells use one table entry, and every lane carries cells in one of the two
  // loaded BXs at least. Lanes L and L + 16 share a bin, and lanes 0, 4, 8 and 12 and their
  // pairs fill row 27.
  function automatic int row_of(input int lane);
    return (7 * lane + 27) % ROWS;
  endfunction

  function automatic int phi_of(input int lane);
    return lane % BANKS;
  endfunction

  function automatic int cell_count(input int lane, input int period);
    return data_period(period) ? (lane + period) % 3 : 0;
  endfunction

  function automatic logic [12:0] cell_of(input int lane, input int period, input int number);
    int unsigned h;
    h = hash(lane, period, 100 + number);
    return {6'(TABLE_INDEX), 4'(h % 5), 3'(h >> 8)};
  endfunction

  // Energy of a cell at a gain of 1.0
  function automatic int energy_of(input logic [12:0] trigger_cell);
    int exponent;
    int mantissa;
    exponent = trigger_cell[6:3];
    mantissa = trigger_cell[2:0];
    return exponent == 0 ? mantissa : (8 + mantissa) << (exponent - 1);
  endfunction

  // Idle frames carry random payload words, which nothing may read
  function automatic logic [31:0] frame_word(input int lane, input int period, input int word);
    logic [3:0]  tag;
    logic [12:0] cells [9];
    logic [31:0] value;
    int          count;
    tag = 4'(period);
    count = cell_count(lane, period);
    value = hash(lane, period, word);
    if (!data_period(period)) begin
      if (word == 0) value = {2'b01, tag, 8'h00, 4'h0, 14'h0};
      return value;
    end
    for (int j = 0; j < 9; j++) cells[j] = j < count ? cell_of(lane, period, j) : 13'(hash(lane, period, 200 + j));
    case (word)
      0: value = {2'b10, tag, 8'(hash(lane, period, 99)), 4'(count), 14'h0};
      1: value[25:0] = {cells[1], cells[0]};
      2: value[12:0] = cells[2];
      3: value[25:0] = {cells[4], cells[3]};
      4: value[12:0] = cells[5];
      5: value[25:0] = {cells[7], cells[6]};
      6: value[12:0] = cells[8];
      default: ;
    endcase
    return value;
  endfunction

  // Expected sums of every BX, by row and phi column
  int expected [int][ROWS][BANKS];
  int cells_offered = 0;

  function automatic void plan_sums();
    for (int period = 0; period <= LAST_PERIOD; period++) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int phi = 0; phi < BANKS; phi++) expected[period][row][phi] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int j = 0; j < cell_count(lane, period); j++) begin
          expected[period][row_of(lane)][phi_of(lane)] += energy_of(cell_of(lane, period, j));
          cells_offered++;
        end
      end
    end
  endfunction

  // Lane transmitters. The header of period p is sampled 1.625 to 5.375 cycles before the
  // edge that samples strobe p, which leaves 7.625 or more before the release.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] data = '0;
    logic        frame = 1'b0;

    assign lane_data[lane] = data;
    assign lane_frame[lane] = frame;

    initial begin
      realtime header_zero;
      realtime edge_time;
      longint  slot;
      int      period;
      int      word;
      wait (running);
      header_zero = run_start + (FIRST_STROBE - 2 - lane % 4) * CORE_PERIOD - (2 * (lane / 4 % 4) + 1) * CORE_PERIOD / 8;
      slot = -longint'((header_zero - run_start) / LANE_PERIOD) + 1;
      forever begin
        edge_time = header_zero + slot * LANE_PERIOD;
        period = int'(slot >= 0 ? slot / 8 : -((-slot + 7) / 8));
        word = int'(slot - 8 * period);
        #(edge_time - 1.75 * CORE_PERIOD - $realtime);
        rx_clk[lane] = 1'b0;
        data = frame_word(lane, period, word);
        frame = (word == 0);
        #(edge_time - $realtime);
        rx_clk[lane] = 1'b1;
        slot++;
      end
    end
  end

  // Core-side inputs change at the falling edge, and outputs are read there too, as the
  // registers of the last rising edge show them. The edge after that one is the cycle of
  // the specification's schedule.
  logic        rst_next = 1'b1;
  logic [31:0] request_data_next = '0;
  logic        request_valid_next = 1'b0;

  always @(negedge core_clk) begin
    rst = rst_next;
    bx_strobe = (cycle + 1 >= FIRST_STROBE) && ((cycle + 1 - FIRST_STROBE) % 30 == 0)
                && ((cycle + 1 - FIRST_STROBE) / 30 <= LAST_PERIOD);
    cfg_req_data = request_data_next;
    cfg_req_valid = request_valid_next;
  end

  // Configuration. A word moves at the next rising edge when valid and ready are both high
  // after the falling one.
  task automatic send_word(input logic [31:0] word);
    int waited;
    bit taken;
    request_data_next = word;
    request_valid_next = 1'b1;
    waited = 0;
    do begin
      @(negedge core_clk);
      #1;
      waited++;
      taken = (cfg_req_valid === 1'b1) && (cfg_req_ready === 1'b1);
    end while (!taken && waited < 200);
    if (!taken) fail($sformatf("configuration word %h not taken in 200 cycles", word));
    request_valid_next = 1'b0;
  endtask

  task automatic write(input int hop, input int address, input int value);
    send_word({1'b1, 1'b1, 4'(hop), 14'h0, 12'(address)});
    send_word({1'b0, 31'(value)});
  endtask

  task automatic read(input int hop, input int address, output logic [31:0] value);
    logic [31:0] header;
    int waited;
    int started;
    send_word({1'b1, 1'b0, 4'(hop), 14'h0, 12'(address)});
    started = cycle;
    header = 'x;
    value = 'x;
    waited = 0;
    while (waited < 300) begin
      @(negedge core_clk);
      #1;
      waited++;
      if (cfg_rsp_valid === 1'b1) begin
        if ($isunknown(header)) begin
          header = cfg_rsp_data;
        end else begin
          value = cfg_rsp_data;
          break;
        end
      end
    end
    if (header !== {1'b1, 1'b0, 4'(hop), 14'h0, 12'(address)} || value[31] !== 1'b0)
      fail($sformatf("read of hop %0d address %h: response %h %h", hop, address, header, value));
    if (verbose) $display("read of hop %0d address %h took %0d cycles", hop, address, cycle - started);
  endtask

  function automatic int hop_of(input int partition);
    return partition < 4 ? partition + 1 : 12 - partition;
  endfunction

  // Checks, from the ninth edge that samples rst high
  int errors = 0;
  int reset_edges = 0;
  bit armed = 1'b0;
  int checked_cycles = 0;
  int unknown_ready = 0;
  int unknown_response = 0;
  int unknown_valid = 0;
  int unknown_response_data = 0;
  int unknown_number = 0;
  int bad_idle_data = 0;
  int rows_valid = 0;
  int rows_hidden = 0;
  int rows_wrong = 0;
  int rows_unknown = 0;
  int stray_rows = 0;
  int histograms = 0;
  int loaded_histograms = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // Release whose readout shows a row in this cycle, or -1
  function automatic int row_period(input int at, output int row);
    int period;
    row = 0;
    for (period = 0; period <= LAST_PERIOD; period++) begin
      if (at >= release_cycle(period) + HIST_FIRST && at < release_cycle(period) + HIST_FIRST + ROWS) begin
        row = at - release_cycle(period) - HIST_FIRST;
        return period;
      end
    end
    return -1;
  endfunction

  always @(negedge core_clk) begin
    int period;
    int row;
    logic [255:0] row_word;
    if (rst === 1'b1) reset_edges++;
    if (reset_edges > RESET_LATENCY) armed = 1'b1;
    if (armed) begin
      checked_cycles++;
      if ($isunknown(cfg_req_ready)) unknown_ready++;
      if ($isunknown(cfg_rsp_valid)) unknown_response++;
      if ($isunknown(hist_valid)) unknown_valid++;
      if (cfg_rsp_valid === 1'b1 && $isunknown(cfg_rsp_data)) unknown_response_data++;
      if (hist_valid !== 1'b1 && hist_data !== '0) bad_idle_data++;
      if ($isunknown(hist_bx)) unknown_number++;

      period = row_period(cycle + 1, row);
      if (period >= 2) begin
        for (int phi = 0; phi < BANKS; phi++) row_word[16 * phi +: 16] = 16'(expected[period][row][phi]);
        if (hist_valid !== 1'b1) begin
          rows_hidden++;
          fail($sformatf("row %0d of BX %0d not valid (hist_valid %b)", row, period, hist_valid));
        end else if ($isunknown({hist_data, hist_bx})) begin
          rows_unknown++;
          fail($sformatf("row %0d of BX %0d unknown: hist_bx %h, hist_data %h", row, period, hist_bx, hist_data));
        end else if (hist_bx !== 12'(period) || hist_data !== row_word) begin
          rows_wrong++;
          fail($sformatf("row %0d of BX %0d: hist_bx %0d, hist_data %h, expected %h", row, period, hist_bx,
                         hist_data, row_word));
        end else begin
          rows_valid++;
        end
        if (row == ROWS - 1) histograms++;
        if (row == ROWS - 1 && data_period(period)) loaded_histograms++;
      end else if (hist_valid !== 1'b0) begin
        stray_rows++;
        fail($sformatf("hist_valid %b with no row due (BX %0d, row %0d)", hist_valid, period, row));
      end
    end
  end

  function automatic string verdict(input int total);
    return total == 0 ? "PASS" : "FAIL";
  endfunction

  // Run
  initial begin
    logic [31:0] value;
    int enabled_cycle;
    int failures;

    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    plan_sums();

    // Scan shift of a random pattern into every chain, with the other clocks held low
    if (shift_cycles > 0) begin
      void'($urandom(seed));
      test_mode = 1'b1;
      scan_en = 1'b1;
      for (int shift = 0; shift < shift_cycles; shift++) begin
        scan_in = {$urandom, $urandom};
        #(SCAN_PERIOD / 2) scan_clk = 1'b1;
        #(SCAN_PERIOD / 2) scan_clk = 1'b0;
      end
      #(SCAN_PERIOD / 4);
      $display("reset_x shifted %0d cycles, scan_out %b", shift_cycles, scan_out);
      if ($isunknown(scan_out)) fail("scan_out unknown after the shift, so some chain is longer than the shift");
      scan_en = 1'b0;
      #(SCAN_PERIOD / 4);
      test_mode = 1'b0;
      #(SCAN_PERIOD);
    end
    run_start = $realtime;
    running = 1'b1;

    // Reset, then the gains and table entries, then the lane enables
    repeat (RESET_CYCLES) @(posedge core_clk);
    rst_next = 1'b0;
    @(posedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      write(hop_of(lane / 4), 12'h100 + lane % 4, GAIN_ONE);
      write(hop_of(lane / 4), 64 * (lane % 4) + TABLE_INDEX, (row_of(lane) << 4) | phi_of(lane));
    end
    for (int partition = 0; partition < 8; partition++) write(hop_of(partition), 12'h104, 8'h0f);
    enabled_cycle = cycle;
    read(0, 12'h000, value);
    if (value !== 32'h5443_4201) fail($sformatf("ID reads %h", value));
    read(8, 12'h104, value);
    if (value !== 32'h0f) fail($sformatf("LANE_CONTROL of partition 4 reads %h", value));
    $display("reset_x lanes enabled in cycle %0d, first loaded strobe in cycle %0d", enabled_cycle,
             strobe_cycle(DATA_PERIOD));
    if (strobe_cycle(DATA_PERIOD) - enabled_cycle < 8 * 30)
      fail("the lanes were enabled less than eight BXs before the first loaded one");
    wait (cycle >= END_CYCLE);

    $display("reset_x cfg_req_ready unknown in %0d of %0d cycles: %s", unknown_ready, checked_cycles,
             verdict(unknown_ready));
    $display("reset_x cfg_rsp_valid unknown in %0d of %0d cycles: %s", unknown_response, checked_cycles,
             verdict(unknown_response));
    $display("reset_x hist_valid unknown in %0d of %0d cycles: %s", unknown_valid, checked_cycles,
             verdict(unknown_valid));
    $display("reset_x cfg_rsp_data unknown while cfg_rsp_valid is high in %0d cycles: %s", unknown_response_data,
             verdict(unknown_response_data));
    $display("reset_x hist_data not zero while hist_valid is low in %0d of %0d cycles: %s", bad_idle_data,
             checked_cycles, verdict(bad_idle_data));
    $display("reset_x hist_valid high in the first two readouts or outside a readout in %0d cycles: %s",
             stray_rows, verdict(stray_rows));
    $display("reset_x rows of BXs 2 to %0d: %0d as expected, %0d not valid, %0d unknown, %0d wrong: %s",
             LAST_PERIOD, rows_valid, rows_hidden, rows_unknown, rows_wrong,
             verdict(rows_hidden + rows_unknown + rows_wrong));
    $display("reset_x histograms checked %0d of %0d, %0d of them loaded with %0d cells: %s", histograms,
             LAST_PERIOD - 1, loaded_histograms, cells_offered,
             verdict((histograms != LAST_PERIOD - 1) + (loaded_histograms != 2)));
    $display("reset_x hist_bx unknown in %0d of %0d cycles, not checked before the first valid row",
             unknown_number, checked_cycles);

    if (histograms != LAST_PERIOD - 1 || loaded_histograms != 2) fail("not every histogram was checked");
    failures = errors + unknown_ready + unknown_response + unknown_valid + unknown_response_data + bad_idle_data;
    if (failures == 0) begin
      $display("reset_x: PASS");
    end else begin
      $error("reset_x: FAIL, %0d failed checks", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1ms);
    $error("reset_x: FAIL, watchdog");
    $finish;
  end

endmodule
