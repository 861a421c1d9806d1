// Self-checking top-level testbench of Bassoon-TCB, with its stimulus plan

// What every lane sends in every period
package tcb_plan_pkg;

  import tcb_model_pkg::*;

  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_WORKLOAD,
    TRAFFIC_HOT1,
    TRAFFIC_HOT2,
    TRAFFIC_HOT4,
    TRAFFIC_LATE_HEAVY,
    TRAFFIC_THIRTY,
    TRAFFIC_BUSY,
    TRAFFIC_RANDOM,
    TRAFFIC_WIDE,
    TRAFFIC_KINDS,
    TRAFFIC_UPPER,
    TRAFFIC_ROW27,
    TRAFFIC_SINGLE,
    TRAFFIC_PAIRS_EVEN,
    TRAFFIC_PAIRS_ODD,
    TRAFFIC_SHUFFLED,
    TRAFFIC_SPARSE,
    TRAFFIC_FEW
  } traffic_e;

  // Random numbers that are the same in every simulator
  function automatic int unsigned mix(input int unsigned a, input int unsigned b, input int unsigned c,
                                      input int unsigned d);
    int unsigned h;
    h = 32'h9e37_79b9 ^ a;
    h = (h ^ (h >> 15)) * 32'h2c1b_3c6d;
    h = h ^ b;
    h = (h ^ (h >> 12)) * 32'h297a_2d39;
    h = h ^ c;
    h = (h ^ (h >> 15)) * 32'h2c1b_3c6d;
    h = h ^ d;
    h = (h ^ (h >> 13)) * 32'h297a_2d39;
    return h ^ (h >> 16);
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int floor_div(input longint a, input int b);
    if (a >= 0) return int'(a / b);
    return int'(-((-a + b - 1) / b));
  endfunction

  // Geometry of the standard table: phi from the index, rows spread over lanes. Cell 0 of
  // lanes 0, 5, 9, 14, 18, 23 and 27 lands on row 27, so that row's clear meets the next
  // window's first read on the same RAM.
  function automatic int table_entry(input int lane, input int index);
    int phi;
    int row;
    phi = index & 15;
    row = (7 * (index >> 4) + phi + 3 * lane + 27) % 28;
    return (row << 4) | phi;
  endfunction

  function automatic bit unit_energy(input traffic_e kind);
    return kind inside {TRAFFIC_HOT1, TRAFFIC_HOT2, TRAFFIC_HOT4, TRAFFIC_LATE_HEAVY, TRAFFIC_THIRTY,
                        TRAFFIC_BUSY, TRAFFIC_RANDOM, TRAFFIC_UPPER, TRAFFIC_SINGLE, TRAFFIC_PAIRS_EVEN,
                        TRAFFIC_PAIRS_ODD, TRAFFIC_SHUFFLED};
  endfunction

  // Period p owns the strobe at the first strobe cycle + 30p
  class tcb_plan;
    int seed;
    longint header_slot [LANES];
    tcb_model model;

    traffic_e traffic [int];
    bit lane_quiet [longint];
    bit lane_mistagged [longint];
    bit spurious_flag [longint];
    bit unflagged [longint];
    bit upper_lane [LANES];
    int shuffle_number [int];
    int stop_from [LANES][$];
    int stop_to [LANES][$];
    int number_of [int];
    int load_plan [int];
    int last_plan [int];
    int numbered_to;
    int random_period;
    int random_banks [288];

    function new(input int run_seed, tcb_model run_model);
      seed = run_seed;
      model = run_model;
      numbered_to = -16;
      number_of[-16] = 0;
      random_period = -1000000;
    endfunction

    function longint key(input int lane, input int frame_period, input int part);
      return (longint'(lane) << 48) | (longint'(frame_period + 1024) << 8) | longint'(part);
    endfunction

    function int last_in_force(input int p);
      int value;
      value = 3563;
      foreach (last_plan[q]) if (q <= p) value = last_plan[q];
      return value;
    endfunction

    // BX number that the frames of a period carry, following the planned loads and wraps
    function int bx_number(input int frame_period);
      if (frame_period < -16) return 0;
      while (numbered_to < frame_period) begin
        int next_period;
        int value;
        next_period = numbered_to + 1;
        if (load_plan.exists(next_period)) value = load_plan[next_period];
        else if (number_of[numbered_to] == last_in_force(next_period)) value = 0;
        else value = (number_of[numbered_to] + 1) % 4096;
        number_of[next_period] = value;
        numbered_to = next_period;
      end
      return number_of[frame_period];
    endfunction

    function void load(input int p, input int value);
      if (p <= numbered_to) model.stimulus($sformatf("load planned for period %0d after its frames were built", p));
      load_plan[p] = value;
    endfunction

    function void last(input int p, input int value);
      if (p <= numbered_to) model.stimulus($sformatf("BX_LAST planned for period %0d after its frames were built", p));
      last_plan[p] = value;
    endfunction

    function void set_traffic(input int first, input int final_period, input traffic_e kind);
      for (int p = first; p <= final_period; p++) traffic[p] = kind;
    endfunction

    function void quiet(input int lane, input int first, input int final_period);
      for (int p = first; p <= final_period; p++) lane_quiet[key(lane, p, 0)] = 1'b1;
    endfunction

    // Tags that no release expects
    function void mistag(input int lane, input int first, input int final_period);
      for (int p = first; p <= final_period; p++) lane_mistagged[key(lane, p, 0)] = 1'b1;
    endfunction

    // Stop the lane clock from one word slot to another
    function void stop(input int lane, input int from_period, input int from_word, input int to_period,
                       input int to_word);
      stop_from[lane].push_back(int'(header_slot[lane]) + 8 * from_period + from_word);
      stop_to[lane].push_back(int'(header_slot[lane]) + 8 * to_period + to_word);
    endfunction

    function bit running(input int lane, input longint slot);
      for (int i = 0; i < stop_from[lane].size(); i++) begin
        if (slot >= stop_from[lane][i] && slot < stop_to[lane][i]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit flagged(input int lane, input int frame_period, input int word);
      return (word == 0 && !unflagged.exists(key(lane, frame_period, 0))) ||
             spurious_flag.exists(key(lane, frame_period, word));
    endfunction

    // Seeded table with 18 cells on every bank
    function void shuffle_banks(input int frame_period);
      int unsigned state;
      if (random_period == frame_period) return;
      random_period = frame_period;
      state = mix(seed, frame_period, 77, 5) | 1;
      foreach (random_banks[i]) random_banks[i] = i % 16;
      for (int i = 287; i > 0; i--) begin
        int other;
        int swap;
        other = next_random(state) % (i + 1);
        swap = random_banks[i];
        random_banks[i] = random_banks[other];
        random_banks[other] = swap;
      end
    endfunction

    // The workload table with the cells of each lane in a seeded order
    function int shuffled_bank(input int number, input int lane, input int j);
      int unsigned state;
      int order [9];
      state = mix(number, lane, 13, 7) | 1;
      foreach (order[i]) order[i] = i;
      for (int i = 8; i > 0; i--) begin
        int other;
        int swap;
        other = next_random(state) % (i + 1);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
      return (9 * lane + order[j]) % 16;
    endfunction

    // Banks that may take cells in a sparse period, about half of them
    function bit bank_touched(input int bank, input int frame_period);
      return mix(seed, bank, frame_period, 41) % 2 == 0;
    endfunction

    // One to four cells, on different columns among the lane's first four that the period
    // touches. Each bank is among those of eight lanes, so it takes at most eight cells in a
    // period, too few to drop one. A lane with none of them touched sends no cells.
    function int sparse_bank(input int lane, input int j, input int frame_period);
      int columns [$];
      int count;
      int start;
      count = 1 + mix(seed, lane, frame_period, 43) % 4;
      start = mix(seed, lane, frame_period, 47) % 4;
      for (int k = 0; k < 4; k++) begin
        if (bank_touched((9 * lane + (start + k) % 4) % 16, frame_period))
          columns.push_back((9 * lane + (start + k) % 4) % 16);
      end
      if (j >= count || j >= columns.size()) return -1;
      return columns[j];
    endfunction

    // Bank of cell j of a lane, or -1 where the frame carries fewer cells
    function int bank_of(input traffic_e kind, input int lane, input int j, input int frame_period);
      case (kind)
        TRAFFIC_HOT1: return 0;
        TRAFFIC_HOT2: return 8 * ((lane + j) % 2);
        TRAFFIC_HOT4: return 4 * ((lane + j) % 4);
        TRAFFIC_LATE_HEAVY: return j < 5 ? (9 * lane + j) % 16 : (lane + j) % 4;
        TRAFFIC_THIRTY: return (lane % 2 == 0 && lane <= 28 && j < 2) ? 5 : -1;
        TRAFFIC_BUSY: begin
          if (j == 8 || (j == 0 && lane % 2 == 0)) return 0;
          return (9 * lane + j) % 16;
        end
        TRAFFIC_RANDOM: begin
          shuffle_banks(frame_period);
          return random_banks[9 * lane + j];
        end
        TRAFFIC_UPPER: return upper_lane[lane] ? (9 * frame_period + 9 * lane + j) % 16 : (9 * lane + j) % 16;
        TRAFFIC_ROW27: return (lane >= 16 && lane % 2 == 0 && j < 2) ? (9 * lane + 1 - j) % 16 : (9 * lane + j) % 16;
        TRAFFIC_SINGLE: return (lane % 2 == 0 && j == 0) ? (9 * lane + (lane >= 16 ? 1 : 0)) % 16 : -1;
        TRAFFIC_PAIRS_EVEN: return lane / 2 % 8 * 2;
        TRAFFIC_PAIRS_ODD: return lane / 2 % 8 * 2 + 1;
        TRAFFIC_SHUFFLED: return shuffled_bank(shuffle_number[frame_period], lane, j);
        TRAFFIC_SPARSE: return sparse_bank(lane, j, frame_period);
        TRAFFIC_FEW: return (lane % 8 == 3 && j < 2) ? (9 * lane + j) % 16 : -1;
        default: return (9 * lane + j) % 16;
      endcase
    endfunction

    // Table entry of cell j. The upper lanes walk entries 16 to 63, one set of 48 every six
    // periods, and cell 0 of an even lane takes entry 63, whose row is 27 (see the crossbar run).
    function int index_of(input traffic_e kind, input int lane, input int j, input int frame_period, input int bank);
      if (kind == TRAFFIC_UPPER && upper_lane[lane]) return 16 + (9 * frame_period + 9 * lane + j) % 48;
      if ((kind == TRAFFIC_ROW27 || kind == TRAFFIC_SINGLE) && lane % 2 == 0 && j == 0) return 63;
      return bank;
    endfunction

    // The eight words of a lane's frame for one period
    function void build_frame(input int lane, input int frame_period, output logic [31:0] words [8]);
      traffic_e kind;
      logic [3:0] tag;
      logic [12:0] cells [9];
      logic [1:0] frame_kind;
      logic [7:0] module_sum;
      int count;
      int unsigned state;
      state = mix(seed, lane, frame_period + 4096, 11) | 1;
      kind = traffic.exists(frame_period) ? traffic[frame_period] : TRAFFIC_IDLE;
      if (lane_quiet.exists(key(lane, frame_period, 0))) kind = TRAFFIC_IDLE;
      tag = 4'(bx_number(frame_period));
      if (lane_mistagged.exists(key(lane, frame_period, 0))) tag = tag + 4'd8;

      if (kind == TRAFFIC_IDLE) begin
        foreach (words[w]) words[w] = '0;
        words[0] = {2'b01, tag, 8'h00, 4'h0, 14'h0};

        // Idle headers of a sparse period carry a module sum, which MODULE_SUM must take
        if (traffic.exists(frame_period) && traffic[frame_period] == TRAFFIC_SPARSE)
          words[0][25:18] = 8'(next_random(state));
      end else begin
        foreach (words[w]) words[w] = next_random(state);
        count = 0;
        for (int j = 0; j < 9; j++) begin
          int bank;
          int index;
          int exponent;
          int mantissa;
          bank = bank_of(kind, lane, j, frame_period);
          cells[j] = 13'(next_random(state));
          if (bank < 0) continue;
          if (count == j) count++;
          index = index_of(kind, lane, j, frame_period, bank);
          if (kind == TRAFFIC_WIDE) index = bank + 16 * ((j + frame_period) & 3);
          if (unit_energy(kind)) begin
            exponent = 0;
            mantissa = 1;
          end else begin
            exponent = next_random(state) % 16;
            mantissa = next_random(state) % 8;
          end

          // No zero energies, so that a lost cell always shows in its bin
          if (kind inside {TRAFFIC_SPARSE, TRAFFIC_FEW}) exponent = 1 + exponent % 8;
          cells[j] = {6'(index), 4'(exponent), 3'(mantissa)};
        end
        frame_kind = 2'b10;
        module_sum = 8'(next_random(state));

        // Header kinds other than data carry no cells, and counts above 9 mean 9
        if (kind == TRAFFIC_KINDS) begin
          case (lane % 8)
            0: frame_kind = 2'b00;
            1: frame_kind = 2'b11;
            2: count = 10 + lane % 6;
            4: frame_kind = 2'b01;
            default: ;
          endcase
        end
        words[0] = {frame_kind, tag, module_sum, 4'(count), 14'h0};
        words[1][25:0] = {cells[1], cells[0]};
        words[2][12:0] = cells[2];
        words[3][25:0] = {cells[4], cells[3]};
        words[4][12:0] = cells[5];
        words[5][25:0] = {cells[7], cells[6]};
        words[6][12:0] = cells[8];
      end

      // A flag on a data word, with a tag that no release expects soon
      for (int w = 1; w < 8; w++) begin
        if (spurious_flag.exists(key(lane, frame_period, w))) words[w][31:26] = {2'b01, tag + 4'd8};
      end
    endfunction

  endclass

endpackage

module tcb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tcb_model_pkg::*;
  import tcb_plan_pkg::*;

  localparam int FIRST_STROBE = 40;
  localparam int POWER_UP_RESET = 24;
  localparam int HOLD_WRITES = 3;
  localparam int READ_TIMEOUT = 600;

  // Design ports
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rx_clk [LANES];
  logic [31:0] lane_data [LANES];
  logic lane_frame [LANES];
  logic rst = 1'b1;
  logic bx_strobe = 1'b0;
  logic [31:0] cfg_req_data = '0;
  logic cfg_req_valid = 1'b0;
  logic cfg_req_ready;
  logic [31:0] cfg_rsp_data;
  logic cfg_rsp_valid;
  logic cfg_rsp_ready = 1'b1;
  logic [255:0] hist_data;
  logic [11:0] hist_bx;
  logic hist_valid;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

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
    .lane_data_1(lane_data[1]),
    .lane_data_2(lane_data[2]),
    .lane_data_3(lane_data[3]),
    .lane_data_4(lane_data[4]),
    .lane_data_5(lane_data[5]),
    .lane_data_6(lane_data[6]),
    .lane_data_7(lane_data[7]),
    .lane_data_8(lane_data[8]),
    .lane_data_9(lane_data[9]),
    .lane_data_10(lane_data[10]),
    .lane_data_11(lane_data[11]),
    .lane_data_12(lane_data[12]),
    .lane_data_13(lane_data[13]),
    .lane_data_14(lane_data[14]),
    .lane_data_15(lane_data[15]),
    .lane_data_16(lane_data[16]),
    .lane_data_17(lane_data[17]),
    .lane_data_18(lane_data[18]),
    .lane_data_19(lane_data[19]),
    .lane_data_20(lane_data[20]),
    .lane_data_21(lane_data[21]),
    .lane_data_22(lane_data[22]),
    .lane_data_23(lane_data[23]),
    .lane_data_24(lane_data[24]),
    .lane_data_25(lane_data[25]),
    .lane_data_26(lane_data[26]),
    .lane_data_27(lane_data[27]),
    .lane_data_28(lane_data[28]),
    .lane_data_29(lane_data[29]),
    .lane_data_30(lane_data[30]),
    .lane_data_31(lane_data[31]),
    .lane_frame_0(lane_frame[0]),
    .lane_frame_1(lane_frame[1]),
    .lane_frame_2(lane_frame[2]),
    .lane_frame_3(lane_frame[3]),
    .lane_frame_4(lane_frame[4]),
    .lane_frame_5(lane_frame[5]),
    .lane_frame_6(lane_frame[6]),
    .lane_frame_7(lane_frame[7]),
    .lane_frame_8(lane_frame[8]),
    .lane_frame_9(lane_frame[9]),
    .lane_frame_10(lane_frame[10]),
    .lane_frame_11(lane_frame[11]),
    .lane_frame_12(lane_frame[12]),
    .lane_frame_13(lane_frame[13]),
    .lane_frame_14(lane_frame[14]),
    .lane_frame_15(lane_frame[15]),
    .lane_frame_16(lane_frame[16]),
    .lane_frame_17(lane_frame[17]),
    .lane_frame_18(lane_frame[18]),
    .lane_frame_19(lane_frame[19]),
    .lane_frame_20(lane_frame[20]),
    .lane_frame_21(lane_frame[21]),
    .lane_frame_22(lane_frame[22]),
    .lane_frame_23(lane_frame[23]),
    .lane_frame_24(lane_frame[24]),
    .lane_frame_25(lane_frame[25]),
    .lane_frame_26(lane_frame[26]),
    .lane_frame_27(lane_frame[27]),
    .lane_frame_28(lane_frame[28]),
    .lane_frame_29(lane_frame[29]),
    .lane_frame_30(lane_frame[30]),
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

  // ---------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------

  string test_name;
  int seed;
  real period_ns;
  real rx_period_ns;
  int offset_base;
  real lead_low;
  int skew_words [LANES];
  real lane_phase [LANES];
  real lane_lead [LANES];
  bit unit_gains;
  int gain_value [LANES];
  int first_number;
  int watchdog_cycles;
  bit settings_ready = 1'b0;
  tcb_model model;

  // Cycle under way, and the event that follows each sampling edge
  int cycle = 0;
  event tick;

  // Inputs for the cycle under way. They reach the ports at the falling edge: one simulator
  // runs a non-blocking assignment in an initial block as a blocking one, and a change at
  // the sampling edge would then race with the design.
  logic rst_next = 1'b1;
  logic strobe_next = 1'b0;
  int strobe_period_next = 0;
  logic [31:0] request_data_next = '0;
  logic request_valid_next = 1'b0;
  logic response_ready_next = 1'b1;

  // Plan items that belong to the bench's own timing
  int offset_plan [int];
  int strobes_end_period = 1 << 30;
  int extra_strobe [int];
  int numbering_from = 1 << 30;
  tcb_plan plan;

  function automatic int strobe_cycle(input int p);
    return FIRST_STROBE + 30 * p;
  endfunction

  function automatic int period_now();
    return floor_div(cycle - FIRST_STROBE, 30);
  endfunction

  function automatic int offset_for(input int p);
    int value;
    value = offset_base;
    foreach (offset_plan[q]) if (q <= p) value = offset_plan[q];
    return value > 29 ? 29 : value;
  endfunction

  function automatic int release_cycle(input int p);
    return strobe_cycle(p) + offset_for(p) + 6;
  endfunction

  // ---------------------------------------------------------------
  // Clocks and lanes
  // ---------------------------------------------------------------

  task automatic wait_time(input real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // Edges at absolute times, so that rounding to the time step never accumulates
  initial begin : core_clock
    longint edge_count;
    wait (settings_ready);
    edge_count = 1;
    forever begin
      wait_time(edge_count * period_ns / 2.0);
      core_clk = ~core_clk;
      edge_count++;
    end
  end

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    logic clock = 1'b0;
    logic [31:0] data = '0;
    logic frame = 1'b0;

    assign rx_clk[lane_index] = clock;
    assign lane_data[lane_index] = data;
    assign lane_frame[lane_index] = frame;

    initial begin : transmitter
      longint slot;
      real edge_time;
      int frame_period;
      int word;
      int built_period;
      bit running;
      logic [31:0] words [8];
      wait (settings_ready);
      slot = 1;
      built_period = -100000;
      forever begin
        edge_time = lane_phase[lane_index] + slot * rx_period_ns;
        frame_period = floor_div(slot - plan.header_slot[lane_index], 8);
        word = int'(slot - plan.header_slot[lane_index] - 8 * longint'(frame_period));
        // The clock falls 2 core cycles before it rises, so that every edge lies on a quarter of the
        // core period: fewer distinct edge times make the simulation several times faster
        wait_time(edge_time - 1.75 * period_ns);
        clock = 1'b0;
        running = plan.running(lane_index, slot);
        if (built_period != frame_period) begin
          plan.build_frame(lane_index, frame_period, words);
          built_period = frame_period;
        end
        if (running) begin
          data = words[word];
          frame = plan.flagged(lane_index, frame_period, word);
        end
        wait_time(edge_time);
        if (running) begin
          clock = 1'b1;
          model.lane_word(lane_index, frame_period, word, data, frame, (edge_time - period_ns / 2.0) / period_ns);
        end
        slot++;
      end
    end
  end

  // ---------------------------------------------------------------
  // Sampling edge: model, configuration monitor, port checks
  // ---------------------------------------------------------------

  bit request_taken = 1'b0;
  bit pending_write = 1'b0;
  logic [31:0] pending_header;
  int read_accepted_cycle;
  logic [31:0] response_words [$];
  int response_cycles [$];
  int strobe_period = 0;
  int reset_age = 0;
  bit armed = 1'b0;
  int reset_history = 0;
  int records_seen = 0;
  int hop_round_trip [9];

  initial begin : sampling
    foreach (hop_round_trip[h]) hop_round_trip[h] = 0;
    wait (settings_ready);
    forever begin
      @(posedge core_clk);

      // Model first, so that a write taken in this cycle applies from the next strobe
      model.core_cycle(cycle, rst === 1'b1, bx_strobe === 1'b1, strobe_period);
      while (records_seen < model.records.size()) begin
        bx_record record;
        record = model.records[records_seen];
        if (record.period >= numbering_from && record.bx != plan.bx_number(record.period))
          model.fail($sformatf("strobe of period %0d counts BX %0d, the frames carry BX %0d", record.period,
                               record.bx, plan.bx_number(record.period)));
        records_seen++;
      end

      // Configuration requests as the design takes them. A word taken at the edge that first
      // samples rst is discarded, and a body that follows it finds no header.
      request_taken = cfg_req_valid === 1'b1 && cfg_req_ready === 1'b1;
      if (rst === 1'b1) begin
        pending_write = 1'b0;
      end else if (request_taken) begin
        if (cfg_req_data[31]) begin
          pending_write = cfg_req_data[30];
          pending_header = cfg_req_data;
          if (!cfg_req_data[30]) read_accepted_cycle = cycle;
        end else if (pending_write) begin
          model.config_write(int'(pending_header[29:26]), int'(pending_header[11:0]), int'(cfg_req_data[30:0]),
                             cycle);
          pending_write = 1'b0;
        end
      end

      // Outputs are judged once rst has reached every unit. It passes the west register, a
      // column register and the partition's own one, and RESET_LATENCY leaves a margin.
      reset_history = (reset_history << 1) | (rst === 1'b1);
      if (rst === 1'b1) reset_age++;
      else reset_age = 0;
      if (reset_age > RESET_LATENCY) armed = 1'b1;

      // Responses and histogram rows
      if (armed && cfg_rsp_valid === 1'b1 && cfg_rsp_ready === 1'b1) begin
        response_words.push_back(cfg_rsp_data);
        response_cycles.push_back(cycle);
      end
      if (armed) model.hist_cycle(cycle, hist_valid, hist_bx, hist_data);

      // Port checks
      if (armed) begin
        if ($isunknown({hist_valid, cfg_req_ready, cfg_rsp_valid}))
          model.fail($sformatf("cycle %0d: control output unknown (hist_valid %b, cfg_req_ready %b, cfg_rsp_valid %b)",
                               cycle, hist_valid, cfg_req_ready, cfg_rsp_valid));
        if (hist_valid === 1'b0 && hist_data !== '0)
          model.fail($sformatf("cycle %0d: hist_data not zero while hist_valid is low", cycle));
        if (hist_valid === 1'b1 && $isunknown({hist_data, hist_bx}))
          model.fail($sformatf("cycle %0d: hist_data or hist_bx unknown while hist_valid is high", cycle));
        if (cfg_rsp_valid === 1'b1 && $isunknown(cfg_rsp_data))
          model.fail($sformatf("cycle %0d: cfg_rsp_data unknown while valid", cycle));
        if ((reset_history & 6) == 6 && cfg_req_ready !== 1'b0)
          model.fail($sformatf("cycle %0d: cfg_req_ready high while the core domain is in reset", cycle));
      end
      if (model.errors > model.max_errors) begin
        $display("BENCH FAIL: more than %0d errors", model.max_errors);
        $finish;
      end

      // Drive the next cycle's strobe
      cycle++;
      if (cycle >= FIRST_STROBE && (cycle - FIRST_STROBE) % 30 == 0 && period_now() <= strobes_end_period) begin
        strobe_next = 1'b1;
        strobe_period_next = period_now();
      end else if (extra_strobe.exists(cycle)) begin
        strobe_next = 1'b1;
        strobe_period_next = -100000;
      end else begin
        strobe_next = 1'b0;
      end
      -> tick;
    end
  end

  always @(negedge core_clk) begin
    rst = rst_next;
    bx_strobe = strobe_next;
    strobe_period = strobe_period_next;
    cfg_req_data = request_data_next;
    cfg_req_valid = request_valid_next;
    cfg_rsp_ready = response_ready_next;
  end

  initial begin : watchdog
    wait (settings_ready);
    forever begin
      @(tick);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL: watchdog at cycle %0d", cycle);
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------
  // Configuration stream
  // ---------------------------------------------------------------

  // Waits let the queued packets finish first, so that what follows a wait keeps its cycle
  task automatic wait_cycle(input int target);
    drain();
    while (cycle < target) @(tick);
  endtask

  // Next cycle at the given phase after a strobe
  task automatic wait_strobe_phase(input int phase);
    drain();
    while (cycle < FIRST_STROBE || (cycle - FIRST_STROBE) % 30 != phase) @(tick);
  endtask

  task automatic send_word(input logic [31:0] word);
    int waited;
    request_data_next = word;
    request_valid_next = 1'b1;
    waited = 0;
    do begin
      @(tick);
      waited++;
      if (waited > READ_TIMEOUT) begin
        model.fail($sformatf("cycle %0d: configuration word %h never taken", cycle, word));
        request_valid_next = 1'b0;
        return;
      end
    end while (!request_taken);
    request_valid_next = 1'b0;
  endtask

  function automatic logic [31:0] header_word(input bit write, input int hop, input int address);
    return {1'b1, write, 4'(hop), 14'h0, 12'(address)};
  endfunction

  // Read and return the body; the caller checks values the model does not predict
  task automatic read_packet(input int hop, input int address, output int data, output bit predicted);
    int accepted;
    int answered;
    int waited;
    int low;
    int high;
    bit pair;
    logic [31:0] header;
    logic [31:0] body;
    data = 0;
    predicted = 0;
    response_words.delete();
    response_cycles.delete();
    send_word(header_word(1'b0, hop, address));
    accepted = read_accepted_cycle;
    waited = 0;
    while (response_words.size() < 2) begin
      @(tick);
      waited++;
      if (waited > READ_TIMEOUT) begin
        model.fail($sformatf("cycle %0d: no response to the read of hop %0d address %h", cycle, hop, address));
        return;
      end
    end
    header = response_words.pop_front();
    body = response_words.pop_front();
    answered = response_cycles[0];
    response_cycles.delete();
    if (hop <= 8 && answered + 1 - accepted > hop_round_trip[hop]) begin
      hop_round_trip[hop] = answered + 1 - accepted;
      model.hop_latency[hop] = hop_round_trip[hop] + 4;
    end
    if (header !== header_word(1'b0, hop, address) || body[31] !== 1'b0) begin
      model.fail($sformatf("cycle %0d: response %h %h to the read of hop %0d address %h", cycle, header, body, hop,
                           address));
      return;
    end
    data = int'(body[30:0]);
    predicted = model.predict_read(hop, address, accepted, answered, low, high, pair);
    if (!predicted) return;
    if (pair ? (data != low && data != high) : (data < low || data > high)) begin
      if (low == high)
        model.fail($sformatf("cycle %0d: hop %0d address %h reads %0d, expected %0d", cycle, hop, address, data, low));
      else
        model.fail($sformatf("cycle %0d: hop %0d address %h reads %0d, expected %s %0d and %0d", cycle, hop,
                             address, data, pair ? "one of" : "between", low, high));
    end
  endtask

  // One process moves every configuration packet, so that the word-level code is compiled
  // once however many packets the runs send
  typedef enum int {PACKET_WRITE, PACKET_READ, PACKET_CHECK, PACKET_WORD} packet_e;

  typedef struct {
    packet_e kind;
    int hop;
    int address;
    int data;
  } packet_t;

  packet_t packets [$];
  int packets_queued = 0;
  int packets_done = 0;
  int read_value;
  bit read_predicted;

  initial begin : configuration_engine
    packet_t packet;
    wait (settings_ready);
    forever begin
      while (packets.size() == 0) @(tick);
      packet = packets.pop_front();
      case (packet.kind)
        PACKET_WRITE: begin
          send_word(header_word(1'b1, packet.hop, packet.address));
          send_word({1'b0, 31'(packet.data)});
        end
        PACKET_READ: read_packet(packet.hop, packet.address, read_value, read_predicted);
        PACKET_CHECK: begin
          read_packet(packet.hop, packet.address, read_value, read_predicted);
          if (!read_predicted)
            model.fail($sformatf("read of hop %0d address %h has no expected value", packet.hop, packet.address));
        end
        default: send_word(packet.data);
      endcase
      packets_done++;
    end
  end

  function automatic void post(input packet_e kind, input int hop, input int address, input int data);
    packet_t packet;
    packet.kind = kind;
    packet.hop = hop;
    packet.address = address;
    packet.data = data;
    packets.push_back(packet);
    packets_queued++;
  endfunction

  task automatic drain();
    while (packets_done < packets_queued) @(tick);
  endtask

  task automatic cfg_write(input int hop, input int address, input int data);
    post(PACKET_WRITE, hop, address, data);
    drain();
  endtask

  task automatic cfg_read(input int hop, input int address, output int data, output bit predicted);
    post(PACKET_READ, hop, address, 0);
    drain();
    data = read_value;
    predicted = read_predicted;
  endtask

  task automatic send_raw(input logic [31:0] word);
    post(PACKET_WORD, 0, 0, int'(word));
    drain();
  endtask

  // A read that the model checks; it runs behind the packets before it without holding the caller
  function automatic void read_check(input int hop, input int address);
    post(PACKET_CHECK, hop, address, 0);
  endfunction

  // A read whose expected value must be exact: the counter did not move during it
  task automatic read_quiet(input int hop, input int address, output int data);
    bit predicted;
    int low;
    int high;
    bit pair;
    cfg_read(hop, address, data, predicted);
    void'(model.predict_read(hop, address, read_accepted_cycle, cycle - 2, low, high, pair));
    if (low != high) model.fail($sformatf("cycle %0d: read of hop %0d address %h overlaps a counter update", cycle,
                                          hop, address));
  endtask

  // ---------------------------------------------------------------
  // Setup, shared by every run
  // ---------------------------------------------------------------

  int first_run_period;
  bit restarted = 1'b0;

  task automatic power_up();
    wait_cycle(POWER_UP_RESET);
    rst_next = 1'b0;
    wait_cycle(POWER_UP_RESET + 4);
  endtask

  // Entries that the run's cells use: the workload table's nine phi columns of each lane,
  // or all sixteen where cells may go to any bank
  bit full_tables = 1'b0;
  bit no_tables = 1'b0;
  bit few_tables = 1'b0;

  function automatic bit entry_used(input int lane, input int index);
    if (no_tables) return 1'b0;
    if (few_tables) return index < 16 && (index - 9 * lane % 16 + 16) % 16 < 4;
    if (full_tables) return index < 16;
    return index < 16 && (index - 9 * lane % 16 + 16) % 16 < 9;
  endfunction

  task automatic load_tables();
    for (int hop = 1; hop <= 8; hop++) begin
      int partition;
      partition = partition_of_hop(hop);
      for (int l = 0; l < 4; l++) begin
        for (int index = 0; index < 16; index++)
          if (entry_used(4 * partition + l, index))
            post(PACKET_WRITE, hop, l * 64 + index, table_entry(4 * partition + l, index));
        post(PACKET_WRITE, hop, 12'h100 + l, gain_value[4 * partition + l]);
      end
    end
    drain();
  endtask

  task automatic check_lane_status(input string when);
    for (int hop = 1; hop <= 8; hop++) begin
      int data;
      bit predicted;
      int partition;
      int expected;
      partition = partition_of_hop(hop);
      cfg_read(hop, 12'h105, data, predicted);
      expected = 12'h0ff;
      if (data != expected)
        model.fail($sformatf("%s: LANE_STATUS of partition %0d is %h, expected %h", when, partition, data, expected));
    end
  endtask

  // BX_LOAD, RELEASE_OFFSET and the lane enables inside a chain of holds, so that every
  // lane meets the first release after the holds locked and aligned
  task automatic enable_lanes(input int number);
    int k;

    // Lanes far ahead build their frames up to 2.5 BXs before the release, so the load is
    // planned three periods before the strobe that takes it
    k = period_now() + 3;
    if (number < 0) number = (plan.bx_number(k) + 1) % 3564;
    plan.load(k + 1, number);
    wait_cycle(strobe_cycle(k) + 3);
    cfg_write(0, 12'h002, number);
    cfg_write(0, 12'h001, offset_base);
    for (int hop = 1; hop <= 8; hop++) cfg_write(hop, 12'h104, 8'h0f);
    for (int j = 1; j < HOLD_WRITES; j++) begin
      wait_cycle(strobe_cycle(k + 3 * j) + 3);
      cfg_write(0, 12'h001, offset_base);
    end
    offset_plan[k + 1] = offset_base;
    first_run_period = k + 3 * HOLD_WRITES + 1;
    numbering_from = first_run_period;
    wait_cycle(release_cycle(first_run_period) + 40);
    if (!restarted) check_lane_status("after setup");
    restarted = 1'b1;
  endtask

  task automatic setup_run();
    int started;
    power_up();
    read_check(0, 12'h000);
    read_check(8, 12'h104);
    started = cycle;
    load_tables();
    $display("tables loaded in %0d cycles; read round trips by hop: %p", cycle - started, hop_round_trip);
    enable_lanes(first_number);
  endtask

  // ---------------------------------------------------------------
  // End of a run: strobes stop, then every register is read back
  // ---------------------------------------------------------------

  // Every lane's FRAMES, one MODULE_SUM per partition, the other lane counters where the run
  // touches them, and the top's counters
  bit lane_error_counters [LANES];
  bit frames_lanes [LANES];

  task automatic read_registers();
    for (int hop = 1; hop <= 8; hop++) begin
      for (int l = 0; l < 4; l++) begin
        if (frames_lanes[4 * partition_of_hop(hop) + l]) read_check(hop, 12'h110 + 4 * l);
        if (lane_error_counters[4 * partition_of_hop(hop) + l])
          for (int k = 1; k < 4; k++) read_check(hop, 12'h110 + 4 * l + k);
      end
      read_check(hop, 12'h120 + hop % 4);
    end
    for (int address = 4; address <= 6; address++) read_check(0, address);
    for (int address = 12'h010; address < 12'h020; address++) read_check(0, address);
  endtask

  task automatic finish_run();
    int last_period;
    int data;
    bit predicted;
    last_period = period_now() + 3;
    strobes_end_period = last_period;
    wait_cycle(release_cycle(last_period) + HIST_FIRST + 28 + 40);
    read_registers();

    // Lanes left Run 32 cycles after the last release and stay locked
    for (int hop = 1; hop <= 8; hop++) begin
      int partition;
      int expected;
      partition = partition_of_hop(hop);
      cfg_read(hop, 12'h105, data, predicted);
      expected = 12'h00f;
      if (data != expected)
        model.fail($sformatf("end of run: LANE_STATUS of partition %0d is %h, expected %h", partition, data, expected));
    end
    report();
  endtask

  task automatic report();
    drain();

    // Every BX released since the last rst has shown its histogram, but the first two
    foreach (model.records[i]) begin
      bx_record record;
      record = model.records[i];
      if (record.valid && !record.cancelled && !record.checked && record.release_cycle + HIST_FIRST + ROWS < cycle)
        model.fail($sformatf("BX %0d of period %0d (R = %0d) never showed its histogram", record.bx, record.period,
                             record.release_cycle));
    end
    $display("checked %0d histograms, %0d matched (%0d of them with cells open to an old or new table); %0d errors, %0d of them in the stimulus",
             model.checked_bx, model.matched_bx, model.open_matched_bx, model.errors, model.stimulus_errors);
    if (model.checked_bx == 0) model.fail("no histogram was checked");
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic real cycle_time(input int c);
    return period_ns / 2.0 + c * period_ns;
  endfunction

  // Least binned cells and worst latency over the BXs of a range of periods
  task automatic print_figures(input int first, input int last);
    int least;
    int worst;
    int counted;
    least = 1 << 30;
    worst = 0;
    counted = 0;
    foreach (model.records[i]) begin
      bx_record record;
      record = model.records[i];
      if (record.period < first || record.period > last) continue;
      counted++;
      if (!record.checked) begin
        model.fail($sformatf("BX %0d of period %0d has no histogram", record.bx, record.period));
        continue;
      end
      if (record.binned_cells < least) least = record.binned_cells;
      if (record.last_row_cycle - record.release_cycle > worst) worst = record.last_row_cycle - record.release_cycle;
    end
    if (counted != last - first + 1) model.fail($sformatf("%0d BXs released of %0d loaded", counted, last - first + 1));
    if (test_name == "workload") begin
      $display("FIGURE cells_per_bx %0d", least);
      $display("FIGURE latency_cycles %0d", worst);
    end
    $display("FIGURE load_start_ns %0d", int'(cycle_time(release_cycle(first))));
    $display("FIGURE load_end_ns %0d", int'(cycle_time(release_cycle(last) + 30)));
  endtask

  // ---------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------

  task automatic run_steady(input traffic_e kind);
    int first;
    first = period_now() + 3;
    plan.set_traffic(first, first + 23, kind);
    wait_cycle(release_cycle(first + 23) + HIST_FIRST + 28 + 2);
    print_figures(first, first + 23);
    finish_run();
  endtask

  // Each loaded BX alone, then the drop counters of its banks before the next one is planned.
  // The final read of all 16 counters catches a drop counted on a bank without cells.
  task automatic run_conflict();
    traffic_e cases [$];
    int drops_before [BANKS];
    int data;
    cases = '{TRAFFIC_HOT1, TRAFFIC_HOT2, TRAFFIC_HOT4, TRAFFIC_LATE_HEAVY, TRAFFIC_THIRTY, TRAFFIC_BUSY,
              TRAFFIC_WORKLOAD, TRAFFIC_RANDOM, TRAFFIC_RANDOM, TRAFFIC_RANDOM, TRAFFIC_RANDOM};
    foreach (drops_before[b]) drops_before[b] = 0;
    foreach (cases[c]) begin
      int p;
      int dropped;
      bx_record record;
      p = period_now() + 3;
      plan.traffic[p] = cases[c];
      if (cases[c] != TRAFFIC_WORKLOAD) model.period_mode[p] = CHECK_IDENTITY;
      wait_cycle(release_cycle(p) + HIST_FIRST + 28 + 2);
      record = null;
      foreach (model.records[i]) if (model.records[i].period == p) record = model.records[i];
      if (record == null || !record.checked) begin
        model.fail($sformatf("conflict case %s: no histogram for period %0d", cases[c].name(), p));
        continue;
      end
      dropped = 0;
      for (int b = 0; b < BANKS; b++) begin
        if (record.offered_bank[b] == 0) continue;
        read_quiet(0, 12'h010 + b, data);
        dropped += data - drops_before[b];
        drops_before[b] = data;
      end
      $display("conflict %s: offered %0d, binned %0d, dropped %0d", cases[c].name(), record.offered_cells,
               record.binned_cells, dropped);
      if (cases[c] == TRAFFIC_THIRTY && (record.binned_cells != 30 || dropped != 0))
        model.fail("30 cells of one BX on one bank were not all binned");
      if (cases[c] == TRAFFIC_WORKLOAD && dropped != 0) model.fail("the workload table dropped cells");
    end
    finish_run();
  endtask


  // ---------------------------------------------------------------
  // Skew, lock loss, stopped lane clocks
  // ---------------------------------------------------------------

  // Poll a partition's LANE_STATUS until (status & mask) == value, once a BX
  task automatic wait_status(input int hop, input int mask, input int value, input int periods, output bit seen);
    int data;
    bit predicted;
    seen = 1'b0;
    for (int i = 0; i < periods && !seen; i++) begin
      cfg_read(hop, 12'h105, data, predicted);
      if ((data & mask) == value) seen = 1'b1;
      else wait_cycle(cycle + 30);
    end
  endtask

  task automatic run_skew();
    int q;
    bit seen;
    q = period_now() + 3;
    plan.set_traffic(q, q + 40, TRAFFIC_WORKLOAD);

    // Lane 9: flags on words 2 and 6 lose the lock, which comes back 4 good frames later
    plan.spurious_flag[plan.key(9, q + 2, 2)] = 1'b1;
    plan.spurious_flag[plan.key(9, q + 2, 6)] = 1'b1;

    // Lane 20: clock stopped once the next header is sampled (MISSING), lane 26: after word 2
    // is sampled, which stays in the input register (LATE)
    plan.stop(20, q + 10, 1, q + 13, 0);
    plan.stop(26, q + 16, 3, q + 18, 0);

    // Lane 30: clock stopped, then a soft reset that cannot finish until the clock is back
    plan.stop(30, q + 22, 1, q + 34, 0);
    plan.quiet(30, q + 24, q + 40);
    wait_cycle(strobe_cycle(q + 26) + 5);
    cfg_write(hop_of_partition(7), 12'h104, 8'h4f);
    cfg_write(hop_of_partition(7), 12'h104, 8'h0f);
    wait_cycle(strobe_cycle(q + 30));
    wait_status(hop_of_partition(7), 12'h400, 12'h400, 1, seen);
    if (!seen) model.fail("lane 30 with a stopped clock does not show reset in LANE_STATUS");
    wait_cycle(strobe_cycle(q + 35));
    wait_status(hop_of_partition(7), 12'h444, 12'h044, 10, seen);
    if (!seen) model.fail("lane 30 does not come back to Run after its clock restarts");

    wait_cycle(release_cycle(q + 40) + HIST_FIRST + 28 + 2);
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // Resets, each alone in mid-traffic
  // ---------------------------------------------------------------

  task automatic pulse_reset(input int cycles);
    drain();
    numbering_from = 1 << 30;
    rst_next = 1'b1;
    wait_cycle(cycle + cycles);
    rst_next = 1'b0;
  endtask

  // After rst: the lanes are disabled, so they send idle frames until they run again
  task automatic restart_lanes();
    int from;
    from = period_now();
    plan.set_traffic(from + 1, from + 16, TRAFFIC_IDLE);
    enable_lanes(-1);
  endtask

  task automatic run_resets();
    int q;
    int data;
    bit predicted;
    bit seen;
    logic [31:0] stray;

    // rst at R+25 of a full BX, and a write offered in the first cycle after it
    q = period_now() + 3;
    plan.set_traffic(q, q + 3, TRAFFIC_WORKLOAD);
    wait_cycle(release_cycle(q + 2) + 25);
    pulse_reset(3);
    cfg_write(0, 12'h003, 3000);
    read_check(0, 12'h003);
    cfg_write(0, 12'h003, 3563);
    restart_lanes();

    // Soft reset of lane 13 by two short packets, and a read right after them
    q = period_now() + 3;
    plan.set_traffic(q, q + 14, TRAFFIC_WORKLOAD);
    plan.quiet(13, q, q + 14);
    wait_cycle(release_cycle(q + 2) + 10);
    cfg_write(hop_of_partition(3), 12'h104, 8'h2f);
    cfg_write(hop_of_partition(3), 12'h104, 8'h0f);
    cfg_read(hop_of_partition(3), 12'h105, data, predicted);
    wait_status(hop_of_partition(3), 12'h002, 12'h000, 6, seen);
    if (!seen) model.fail("lane 13 never lost its lock after its soft reset");
    wait_status(hop_of_partition(3), 12'h222, 12'h022, 12, seen);
    if (!seen) model.fail("lane 13 does not come back to Run after its soft reset");
    wait_cycle(release_cycle(q + 14) + HIST_FIRST + 28);
    read_drops(1 << 30);

    // rst between a write's header and its body. Read as a header, the body would be a
    // write to lane 5's table entry 5, which the read-back below would show.
    q = period_now() + 2;
    plan.set_traffic(q, q + 2, TRAFFIC_WORKLOAD);
    wait_cycle(strobe_cycle(q + 1) + 8);
    send_raw(header_word(1'b1, hop_of_partition(1), 12'h100));
    pulse_reset(2);
    stray = {1'b0, 1'b1, 4'(hop_of_partition(1)), 14'h0, 12'h045};
    send_raw(stray);
    restart_lanes();
    read_check(hop_of_partition(1), 12'h100);
    read_check(hop_of_partition(1), 12'h045);

    // rst after a response header has left and before its body
    q = period_now() + 2;
    plan.set_traffic(q, q + 2, TRAFFIC_WORKLOAD);
    wait_cycle(strobe_cycle(q + 1) + 4);
    response_words.delete();
    post(PACKET_WORD, 0, 0, int'(header_word(1'b0, hop_of_partition(4), 12'h104)));
    while (response_words.size() == 0) @(tick);
    response_ready_next = 1'b0;
    wait_cycle(cycle + 2);
    pulse_reset(4);

    // The cut body must not arrive: the next response has to start with its own header
    response_ready_next = 1'b1;
    cfg_read(0, 12'h000, data, predicted);
    if (!predicted) model.fail("the read of ID after rst has no expected value");
    restart_lanes();

    // One-cycle rst in mid-traffic with a write header taken at its edge. The header is
    // discarded, so the body offered in the first cycle after rst must not set BX_LAST.
    q = period_now() + 3;
    plan.set_traffic(q, q + 3, TRAFFIC_WORKLOAD);
    wait_cycle(release_cycle(q + 1) + 10);
    numbering_from = 1 << 30;
    request_data_next = header_word(1'b1, 0, 12'h003);
    request_valid_next = 1'b1;
    rst_next = 1'b1;
    @(tick);
    if (!request_taken) model.stimulus($sformatf("cycle %0d: the header offered with rst was not taken", cycle));
    request_valid_next = 1'b0;
    rst_next = 1'b0;
    send_raw({1'b0, 31'd1234});
    cfg_read(0, 12'h001, data, predicted);
    restart_lanes();
    q = period_now() + 3;
    plan.set_traffic(q, q + 4, TRAFFIC_WORKLOAD);
    wait_cycle(release_cycle(q + 4) + HIST_FIRST + 28);

    // rst at R+25 of a full BX, then a few cells on a few banks in the first two BXs that the
    // relocked lanes read, one BX on each RAM. Both RAMs hold sums that rst cut short, and the
    // first two readouts after rst, which no update has touched, must have cleared them.
    q = period_now() + 3;
    plan.set_traffic(q, q + 3, TRAFFIC_WORKLOAD);
    wait_cycle(release_cycle(q + 2) + 25);
    pulse_reset(3);
    read_check(0, 12'h001);
    q = period_now() + 3 + 3 * HOLD_WRITES + 1;
    plan.set_traffic(q - 3 * HOLD_WRITES - 3, q + 4, TRAFFIC_IDLE);
    plan.set_traffic(q, q + 1, TRAFFIC_FEW);
    enable_lanes(-1);
    if (first_run_period != q) model.stimulus($sformatf("the lanes run from period %0d, not %0d", first_run_period, q));
    wait_cycle(release_cycle(q + 4) + HIST_FIRST + 28);
    read_drops(1 << 30);

    // Tables and gains keep their writes through every reset
    for (int lane = 0; lane < LANES; lane++) begin
      int hop;
      hop = hop_of_partition(lane / 4);
      read_check(hop, 64 * (lane % 4) + (9 * lane + lane % 9) % 16);
      read_check(hop, 12'h100 + lane % 4);
    end
    read_check(8, 12'h104);
    for (int address = 0; address <= 3; address++) read_check(0, address);
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // Configuration meeting live cells, offset changes, the orbit wrap
  // ---------------------------------------------------------------

  // Top register writes land between strobes, 3 cycles after one
  task automatic write_at_strobe(input int p, input int address, input int data);
    wait_cycle(strobe_cycle(p) + 3);
    cfg_write(0, address, data);
  endtask

  task automatic change_offset(input int p, input int value);
    write_at_strobe(p, 12'h001, value);
    offset_plan[p + 1] = value;
  endtask

  task automatic run_config();
    int q;
    int data;
    bit predicted;
    int entry;
    int gain_changed;
    q = period_now() + 3;
    plan.set_traffic(q, q + 58, TRAFFIC_WORKLOAD);
    plan.traffic[q + 3] = TRAFFIC_KINDS;

    // Register traffic while cells flow, hops 9 to 15 and empty addresses included
    wait_cycle(release_cycle(q + 1) + 8);
    read_check(0, 12'h000);
    read_check(0, 12'h004);
    read_check(hop_of_partition(0), 12'h110);
    read_check(0, 12'h013);
    read_check(0, 12'h006);
    cfg_write(hop_of_partition(0), 12'h104, 8'h0f);
    cfg_write(12, 12'h100, 12'h155);
    read_check(9, 12'h104);
    read_check(15, 12'h000);
    read_check(0, 12'h007);
    read_check(hop_of_partition(2), 12'h106);
    read_check(hop_of_partition(3), 12'h100);

    // Lane 5's entry 5 (cell 8) moves to another row, to a masked row, and back
    entry = table_entry(5, 5);
    wait_cycle(release_cycle(q + 4) + 12);
    cfg_write(hop_of_partition(1), 12'h045, (((entry >> 4) + 5) % 28) << 4 | (entry & 15));
    read_check(hop_of_partition(1), 12'h045);
    wait_cycle(release_cycle(q + 7) + 12);
    cfg_write(hop_of_partition(1), 12'h045, 30 << 4 | (entry & 15));
    read_check(hop_of_partition(1), 12'h045);
    wait_cycle(release_cycle(q + 10) + 12);
    cfg_write(hop_of_partition(1), 12'h045, entry);
    read_check(hop_of_partition(1), 12'h045);

    // Lane 17's gain changes under its cells
    wait_cycle(release_cycle(q + 12) + 10);
    gain_changed = (gain_value[17] * 3 / 2) % 1024 + 1;
    cfg_write(hop_of_partition(4), 12'h101, gain_changed);
    read_check(hop_of_partition(4), 12'h101);

    // A strobe 12 cycles after another is ignored and counted
    extra_strobe[strobe_cycle(q + 14) + 12] = 1;

    // The count crosses the orbit's end near period q + 13. Then 20 to 27 and back to 0,
    // with BX_LAST written before BX_LOAD.
    plan.last(q + 17, 27);
    plan.load(q + 17, 20);
    write_at_strobe(q + 16, 12'h003, 27);
    cfg_write(0, 12'h002, 20);
    plan.last(q + 28, 3563);
    write_at_strobe(q + 27, 12'h003, 3563);
    read_check(0, 12'h003);
    read_check(0, 12'h002);

    // Release offset up and down by 8, earlier by 1, up by 9 and earlier by 10
    change_offset(q + 29, offset_base + 8);
    change_offset(q + 35, offset_base);
    change_offset(q + 41, offset_base - 1);
    change_offset(q + 47, offset_base + 8);
    change_offset(q + 53, offset_base - 2);
    read_check(0, 12'h001);
    wait_cycle(release_cycle(q + 58) + HIST_FIRST + 28 + 2);
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // Partition details: table groups, lock, lane counters, ring after rst
  // ---------------------------------------------------------------

  // All four groups of partition 0's tables, in the columns that its lanes' cells use
  task automatic load_wide_tables();
    for (int l = 0; l < 4; l++) begin
      for (int group = 0; group < 4; group++) begin
        for (int j = 0; j < 9; j++) begin
          int index;
          index = 16 * group + (9 * l + j) % 16;
          post(PACKET_WRITE, hop_of_partition(0), 64 * l + index, table_entry(l, index));
        end
      end
    end
    drain();
  endtask

  task automatic run_partition();
    int q;
    int data;
    bit predicted;

    // Lane 3 of partitions 1 to 7 sends tags that no release expects, so it stays in Align
    // and no word that it drops may count as a frame. These lanes lead by one word more than
    // the others, so that the cycles after word 7's slot see words 1 and 2 of their next
    // frame, and the release moves one cycle later every four periods until one of those
    // words comes into view in the slot itself.
    q = period_now() + 3;
    for (int lane = 7; lane < LANES; lane += 4) plan.mistag(lane, q, q + 17);
    for (int step = 1; step <= 4; step++) change_offset(q + 4 * step - 3, offset_base + step);

    load_wide_tables();
    cfg_read(hop_of_partition(0), 12'h000, data, predicted);

    // Cells of partition 0 index every table group, the other lanes send idle frames
    q = period_now() + 3;
    plan.set_traffic(q, q + 10, TRAFFIC_WIDE);
    for (int lane = 4; lane < LANES; lane++) plan.quiet(lane, q, q + 10);

    // Lane 0: flags on words 2 and 6 lose the lock, and exactly four good frames regain it
    plan.spurious_flag[plan.key(0, q + 2, 2)] = 1'b1;
    plan.spurious_flag[plan.key(0, q + 2, 6)] = 1'b1;

    // Lane 3: clock stopped once the next header is sampled (MISSING)
    plan.stop(3, q + 2, 1, q + 5, 0);

    strobes_end_period = q + 10;
    wait_cycle(release_cycle(q + 10) + HIST_FIRST + 28 + 40);
    foreach (model.records[i]) begin
      if (model.records[i].period >= q && !model.records[i].checked)
        model.fail($sformatf("BX %0d of period %0d has no histogram", model.records[i].bx, model.records[i].period));
    end
    read_registers();

    // rst with a read header as the last word that node 0 passed. No node may send a word
    // again after rst, so the read of the same address in partition 4 gets its own gain.
    if (gain_value[4] == gain_value[16]) model.stimulus("lanes 4 and 16 need different gains");
    cfg_read(hop_of_partition(1), 12'h100, data, predicted);
    pulse_reset(3);
    read_check(hop_of_partition(4), 12'h100);

    // Module sums are cleared by rst
    for (int l = 0; l < 4; l++) read_check(hop_of_partition(0), 12'h120 + l);
    report();
  endtask

  // ---------------------------------------------------------------
  // Lane faults on every lane, and the upper table entries
  // ---------------------------------------------------------------

  // Entries 16 to 63 of the upper lanes, from the standard table or its complement. The
  // complement's rows 28 to 31 mask their cells. Lanes 0 and 7 sit in both pipes and in both
  // lane positions of a pipe.
  task automatic load_upper(input bit complement);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!plan.upper_lane[lane]) continue;
      for (int index = 16; index < ENTRIES; index++)
        post(PACKET_WRITE, hop_of_partition(lane / 4), 64 * (lane % 4) + index,
             table_entry(lane, index) ^ (complement ? 9'h1ff : 9'h000));
    end
    drain();
  endtask

  task automatic run_lanes();
    int q;
    int p;
    q = period_now() + 3;
    plan.set_traffic(q, q + 400, TRAFFIC_WORKLOAD);

    // Every lane: a header without its flag (MISTAG), a clock stopped once word 2 is sampled
    // (LATE), and flags on words 2 and 6, which lose the lock until four good frames have passed
    for (int lane = 0; lane < LANES; lane++) begin
      plan.unflagged[plan.key(lane, q + 2, 0)] = 1'b1;
      plan.stop(lane, q + 5, 3, q + 7, 0);
      plan.spurious_flag[plan.key(lane, q + 10, 2)] = 1'b1;
      plan.spurious_flag[plan.key(lane, q + 10, 6)] = 1'b1;
    end

    // Upper entries, each with both values of every bit, six BXs a table. Some BXs of these
    // tables can drop a cell, so they are judged by counts.
    for (int complement = 0; complement < 2; complement++) begin
      load_upper(complement[0]);
      p = period_now() + 3;
      if (p < q + 17) p = q + 17;
      plan.set_traffic(p, p + 5, TRAFFIC_UPPER);
      for (int k = p; k <= p + 5; k++) model.period_mode[k] = CHECK_IDENTITY;
      wait_cycle(release_cycle(p + 5) + 32);
    end
    wait_cycle(release_cycle(p + 5) + HIST_FIRST + 28 + 2);
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // Crossbar: row-27 clears on every bank, two queues on one bank, per-lane orders, all
  // against the model's crossbar
  // ---------------------------------------------------------------

  // Cells of one queue binned on one bank, from the rows of its two lanes (energies of 1)
  function automatic int queue_cells(bx_record record, input int queue, input int bank);
    int cells;
    cells = 0;
    for (int lane = 2 * queue; lane < 2 * queue + 2; lane++)
      cells += int'(record.seen[(table_entry(lane, bank) >> 4) * BANKS + bank]);
    return cells;
  endfunction

  function automatic bx_record record_of(input int p);
    foreach (model.records[i]) if (model.records[i].period == p) return model.records[i];
    return null;
  endfunction

  // Per-lane orders of the workload table: the 46 lowest-numbered that tests/xbar_model.py
  // --orders 46 bins whole, then five higher ones that it also bins whole
  int shuffle_tables [$] = '{0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24,
                             25, 26, 27, 28, 29, 30, 31, 33, 35, 36, 37, 38, 39, 40, 41, 42, 44, 45, 46, 48, 49,
                             50, 51, 94, 172, 329, 455, 531};

  task automatic run_crossbar();
    int q;
    int fewest;
    int orders_dropping;
    int orders_differing;
    string verdict;
    bx_record record;

    // Even lanes lead their pipes, so cell 0 of each is the first cell that its bank reads, in
    // the cycle that clears row 27 of the same RAM. Entry 63 puts it on row 27, and lanes 16 to
    // 30 swap the banks of cells 0 and 1, so that the 16 even lanes reach 16 different banks.
    for (int lane = 0; lane < LANES; lane += 2)
      post(PACKET_WRITE, hop_of_partition(lane / 4), 64 * (lane % 4) + 63,
           27 << 4 | (9 * lane + (lane >= 16 ? 1 : 0)) % 16);
    drain();

    // Full row-27 BXs, then one cell per bank on row 27 in each RAM, then queues s and s + 8
    // on one bank (36 cells for 30 slots, taken in turn), then the orders back to back
    q = period_now() + 3;
    plan.set_traffic(q, q + 5, TRAFFIC_ROW27);
    plan.set_traffic(q + 6, q + 7, TRAFFIC_SINGLE);
    plan.set_traffic(q + 8, q + 9, TRAFFIC_PAIRS_EVEN);
    plan.set_traffic(q + 10, q + 11, TRAFFIC_PAIRS_ODD);
    for (int p = q + 8; p <= q + 11; p++) model.period_mode[p] = CHECK_IDENTITY;
    foreach (shuffle_tables[k]) begin
      plan.traffic[q + 12 + k] = TRAFFIC_SHUFFLED;
      plan.shuffle_number[q + 12 + k] = shuffle_tables[k];
    end
    wait_cycle(release_cycle(q + 11 + shuffle_tables.size()) + HIST_FIRST + 28 + 2);

    // The single cell of each bank shows in its own BX, and not in the next BX on its RAM
    for (int p = q + 6; p <= q + 9; p++) begin
      record = record_of(p);
      if (record == null || !record.checked) begin
        model.fail($sformatf("crossbar: no histogram for period %0d", p));
        continue;
      end
      if (p < q + 8) begin
        if (record_of(p - 2) == null || record.release_cycle - record_of(p - 2).release_cycle != 60)
          model.fail($sformatf("BX %0d does not follow the last BX on its RAM by 60 cycles", record.bx));
        foreach (record.stream_cells[i])
          if (record.stream_cells[i].granted != record.release_cycle + 12)
            model.fail($sformatf("BX %0d: the model grants lane %0d's single cell at R+%0d, not at R+12", record.bx,
                                 record.stream_cells[i].lane, record.stream_cells[i].granted - record.release_cycle));
      end
      for (int b = 0; b < BANKS; b++) begin
        int expected;
        string reason;
        expected = p < q + 8 ? 1 : int'(record.predicted_sums[27 * BANKS + b]);
        reason = p < q + 8 ? "its single cell" : "the model's sum, without the single cell of two BXs before";
        if (record.seen[27 * BANKS + b] !== 16'(expected))
          model.fail($sformatf("BX %0d bank %0d row 27: %0d, expected %0d (%s)", record.bx, b,
                               record.seen[27 * BANKS + b], expected, reason));
      end
    end
    $display("crossbar: single cells on row 27 at the row-27 clear checked in periods %0d and %0d", q + 6, q + 7);

    fewest = 30;
    for (int p = q + 8; p <= q + 11; p++) begin
      record = record_of(p);
      if (record == null || !record.checked) begin
        model.fail($sformatf("crossbar: no histogram for period %0d", p));
        continue;
      end
      for (int s = 0; s < 8; s++) begin
        int bank;
        int first;
        int second;
        bank = 2 * s + (p >= q + 10 ? 1 : 0);
        first = queue_cells(record, s, bank);
        second = queue_cells(record, s + 8, bank);
        if (first + second != 30 || first < 14 || second < 14)
          model.fail($sformatf("BX %0d bank %0d: queues %0d and %0d binned %0d and %0d, expected 15 each",
                               record.bx, bank, s, s + 8, first, second));
        if (first < fewest) fewest = first;
        if (second < fewest) fewest = second;
      end
    end
    $display("crossbar: two queues on one bank, the fewest cells binned from one queue %0d", fewest);

    // Every order against the model, bin by bin
    orders_dropping = 0;
    orders_differing = 0;
    foreach (shuffle_tables[k]) begin
      int dropped;
      record = record_of(q + 12 + k);
      if (record == null || !record.checked) begin
        model.fail($sformatf("crossbar: no histogram for order %0d", shuffle_tables[k]));
        orders_differing++;
        continue;
      end
      dropped = 0;
      foreach (record.predicted_bank[b]) dropped += record.offered_bank[b] - record.predicted_bank[b];
      if (dropped > 0) orders_dropping++;
      if (!record.matched) orders_differing++;
      verdict = record.matched ? "as the model predicts" : "differs from the model";
      $display("crossbar: order %0d, BX %0d: %0d cells, %0d dropped, %s%s", shuffle_tables[k], record.bx,
               record.offered_cells, dropped, verdict, model.dropped_cells(record));
    end
    $display("crossbar: %0d orders, %0d of them drop cells, %0d differ from the model", shuffle_tables.size(),
             orders_dropping, orders_differing);

    // A release offset of 31 acts as 29
    q = period_now() + 3;
    plan.set_traffic(q, q + 8, TRAFFIC_WORKLOAD);
    change_offset(q, 31);
    wait_cycle(release_cycle(q + 8) + HIST_FIRST + 28 + 2);
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // Lanes between idle and data frames
  // ---------------------------------------------------------------

  // All 16 DROPS, which must be read by the given cycle so that the caller keeps its timing
  task automatic read_drops(input int by_cycle);
    for (int b = 0; b < BANKS; b++) read_check(0, 12'h010 + b);
    drain();
    if (cycle > by_cycle)
      model.stimulus($sformatf("DROPS read until cycle %0d, planned to end by cycle %0d", cycle, by_cycle));
  endtask

  // Each stream idles two periods in four and then sends data, for one period from one of its
  // lanes alone (lanes 2s and 2s + 1 in turn), then from both
  function automatic bit switch_idle(input int lane, input int p);
    int t;
    t = p + lane / 2;
    if (t % 4 < 2) return 1'b1;
    if (t % 4 == 2) return lane % 2 != (t / 4 + lane / 2) % 2;
    return 1'b0;
  endfunction

  function automatic void force_frames(input int lane, input int first, input int final_period, input bit idle);
    for (int p = first; p <= final_period; p++) begin
      if (idle) plan.lane_quiet[plan.key(lane, p, 0)] = 1'b1;
      else plan.lane_quiet.delete(plan.key(lane, p, 0));
    end
  endfunction

  function automatic void plan_switching(input int first, input int final_period);
    plan.set_traffic(first, final_period, TRAFFIC_SPARSE);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int p = first; p <= final_period; p++) force_frames(lane, p, p, switch_idle(lane, p));
    end
  endfunction

  // Cells in a lane's frame, or -1 for an idle frame. Only for periods whose frames are built.
  function automatic int frame_cells(input int lane, input int p);
    logic [31:0] words [8];
    plan.build_frame(lane, p, words);
    if (words[0][31:30] != 2'b10) return -1;
    return int'(words[0][17:14]);
  endfunction

  // The run must have switched every lane from idle frames to cells, given every stream its
  // first cell right after idle frames on both lanes, and taken every bank after a BX that left
  // it out and left it out after a BX that took it. A lane's periods up to special_to[lane] are
  // left out, since its frames may be lost or open there.
  function automatic void check_switch_coverage(input int first, input int final_period, input int special_to [int]);
    int switched;
    int streams;
    int taken;
    int left;
    int cells [int][BANKS];
    switched = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      bit seen;
      seen = 1'b0;
      for (int p = first + 1; p <= final_period; p++) begin
        if (special_to.exists(lane) && p <= special_to[lane]) continue;
        if (frame_cells(lane, p - 1) < 0 && frame_cells(lane, p) > 0) seen = 1'b1;
      end
      if (seen) switched++;
      else model.stimulus($sformatf("lane %0d never goes from idle frames to cells", lane));
    end
    streams = 0;
    for (int stream = 0; stream < LANES / 2; stream++) begin
      bit seen;
      seen = 1'b0;
      for (int p = first + 1; p <= final_period; p++) begin
        if (frame_cells(2 * stream, p - 1) >= 0 || frame_cells(2 * stream + 1, p - 1) >= 0) continue;
        for (int lane = 2 * stream; lane < 2 * stream + 2; lane++) begin
          if (special_to.exists(lane) && p <= special_to[lane]) continue;
          if (frame_cells(lane, p) > 0) seen = 1'b1;
        end
      end
      if (seen) streams++;
      else model.stimulus($sformatf("stream %0d never gets a cell right after idle frames", stream));
    end
    foreach (model.records[i]) begin
      if (model.records[i].period < first || model.records[i].period > final_period) continue;
      for (int b = 0; b < BANKS; b++) cells[model.records[i].period][b] = model.records[i].offered_bank[b];
    end
    taken = 0;
    left = 0;
    for (int b = 0; b < BANKS; b++) begin
      bit seen_taken;
      bit seen_left;
      seen_taken = 1'b0;
      seen_left = 1'b0;
      for (int p = first + 1; p <= final_period; p++) begin
        if (!cells.exists(p) || !cells.exists(p - 1)) continue;
        if (cells[p - 1][b] == 0 && cells[p][b] > 0) seen_taken = 1'b1;
        if (cells[p - 1][b] > 0 && cells[p][b] == 0) seen_left = 1'b1;
      end
      taken += seen_taken;
      left += seen_left;
      if (!seen_taken || !seen_left)
        model.stimulus($sformatf("bank %0d is not both taken and left out in consecutive BXs", b));
    end
    $display("idle_data: %0d lanes switch to cells, %0d streams wake with one, banks taken %0d and left out %0d",
             switched, streams, taken, left);
  endfunction

  task automatic run_idle_data();
    int q;
    int special_to [int];

    // Switching on every lane, then a one-cycle rst at R+20 of a BX with cells in partitions 6
    // and 7 alone. Partitions 0 to 5 read idle headers with module sums in that BX, so that rst
    // must reach their unpackers in its only cycle while no lane has cells.
    q = period_now() + 3;
    plan_switching(q, q + 9);
    for (int lane = 0; lane < LANES; lane++) force_frames(lane, q + 9, q + 9, lane < 24);
    wait_cycle(release_cycle(q + 3) + 50);
    read_drops(release_cycle(q + 9) + 20);
    wait_cycle(release_cycle(q + 9) + 20);
    pulse_reset(1);
    read_check(0, 12'h001);

    // Every lane's last header set its MODULE_SUM, which rst must clear
    for (int p = 0; p < PARTITIONS; p++) read_check(hop_of_partition(p), 12'h120 + p % 4);
    drain();
    restart_lanes();

    // After an idle stretch on every lane, switching again, with one event on each of four lanes
    q = period_now() + 3;
    plan_switching(q, q + 19);

    // Lane 21: soft reset in mid-traffic, idle frames until it has relocked
    force_frames(21, q, q + 13, 1'b1);

    // Lane 10: a word of an idle frame lost to a stopped clock, so that the data header after
    // it comes one word early
    force_frames(10, q + 3, q + 4, 1'b1);
    force_frames(10, q + 5, q + 6, 1'b0);
    plan.stop(10, q + 4, 3, q + 4, 4);

    // Lane 29: an idle header without its flag, then data
    force_frames(29, q + 5, q + 6, 1'b1);
    force_frames(29, q + 7, q + 8, 1'b0);
    plan.unflagged[plan.key(29, q + 6, 0)] = 1'b1;

    // Lane 15: flags on words 2 and 6 of an idle frame lose the lock, data frames come while it
    // relocks with its headers on other entries, and idle frames then run over those entries
    force_frames(15, q + 3, q + 3, 1'b1);
    force_frames(15, q + 4, q + 9, 1'b0);
    force_frames(15, q + 10, q + 12, 1'b1);
    plan.spurious_flag[plan.key(15, q + 3, 2)] = 1'b1;
    plan.spurious_flag[plan.key(15, q + 3, 6)] = 1'b1;

    // Idle frames with module sums to the end, which the lanes' MODULE_SUM must show
    plan.set_traffic(q + 20, q + 30, TRAFFIC_SPARSE);
    for (int lane = 0; lane < LANES; lane++) force_frames(lane, q + 20, q + 30, 1'b1);

    wait_cycle(release_cycle(q + 2) + 10);
    cfg_write(hop_of_partition(5), 12'h104, 8'h2f);
    cfg_write(hop_of_partition(5), 12'h104, 8'h0f);
    read_check(hop_of_partition(5), 12'h104);
    wait_cycle(release_cycle(q + 19) + HIST_FIRST + 28 + 2);
    special_to[15] = q + 9;
    special_to[21] = q + 13;
    check_switch_coverage(q, q + 19, special_to);
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // Settings by run, then the run itself
  // ---------------------------------------------------------------

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8316;
    rx_period_ns = 3.75 * period_ns;
    model = new();
    plan = new(seed, model);
    if ($value$plusargs("verbose=%d", model.verbose)) $display("model messages on");
    offset_base = 14;
    lead_low = 7.0;
    unit_gains = 1'b0;
    first_number = 1 + mix(seed, 3, 3, 3) % 3000;
    watchdog_cycles = 40000;
    foreach (skew_words[l]) skew_words[l] = 0;
    foreach (lane_error_counters[l]) lane_error_counters[l] = 1'b0;
    foreach (frames_lanes[l]) frames_lanes[l] = 1'b1;
    case (test_name)
      "idle": begin
        no_tables = 1'b1;
        foreach (lane_error_counters[l]) lane_error_counters[l] = l % 4 == l / 8 % 4;
      end
      "idle_data": begin
        few_tables = 1'b1;
        foreach (skew_words[l]) skew_words[l] = l % 8;
        foreach (lane_error_counters[l]) lane_error_counters[l] = l inside {10, 15, 21, 29};
      end
      "conflict": begin
        unit_gains = 1'b1;
        full_tables = 1'b1;
        foreach (frames_lanes[l]) frames_lanes[l] = l % 4 == l / 8 % 4;
      end
      "skew": begin
        offset_base = 29;
        foreach (skew_words[l]) skew_words[l] = (7 * l) % 18;
        foreach (lane_error_counters[l]) lane_error_counters[l] = l % 8 == 3;
        lane_error_counters[9] = 1'b1;
        lane_error_counters[20] = 1'b1;
        lane_error_counters[26] = 1'b1;
        lane_error_counters[30] = 1'b1;
        frames_lanes = lane_error_counters;
      end
      "resets": begin
        lane_error_counters[0] = 1'b1;
        lane_error_counters[13] = 1'b1;
        lane_error_counters[31] = 1'b1;
        frames_lanes = lane_error_counters;
      end
      "config": begin
        offset_base = 21;
        lead_low = 12.0;
        first_number = 3563 - 20;
        foreach (lane_error_counters[l]) lane_error_counters[l] = l % 4 == l / 8 % 4;
        frames_lanes = lane_error_counters;
      end
      "partition": begin
        no_tables = 1'b1;
        foreach (skew_words[l]) skew_words[l] = l > 3 && l % 4 == 3;
        foreach (lane_error_counters[l]) lane_error_counters[l] = l < 4 || l % 4 == 3;
        frames_lanes = lane_error_counters;
      end
      "lanes": begin
        unit_gains = 1'b1;
        foreach (lane_error_counters[l]) lane_error_counters[l] = 1'b1;
        foreach (frames_lanes[l]) frames_lanes[l] = l % 4 == l / 4 % 4;
        plan.upper_lane[0] = 1'b1;
        plan.upper_lane[7] = 1'b1;

        // The same two places in partitions 2 and 3, whose upper entries the top's mutants reach
        plan.upper_lane[8] = 1'b1;
        plan.upper_lane[15] = 1'b1;
      end
      "crossbar": begin
        unit_gains = 1'b1;
        model.crossbar_on = 1'b1;
        foreach (frames_lanes[l]) frames_lanes[l] = l % 4 == l / 4 % 4;
      end
      default: ;
    endcase

    // Lane phases, gains and the slot of each lane's first header
    for (int lane = 0; lane < LANES; lane++) begin
      real target;
      lane_phase[lane] = period_ns / 8.0 * real'(2 * (mix(seed, lane, 1, 2) % 15) + 1);
      gain_value[lane] = unit_gains ? 256 : 64 + mix(seed, lane, 2, 2) % 960;
      target = cycle_time(FIRST_STROBE + offset_base + 6) - (lead_low + 3.75 * skew_words[lane]) * period_ns;
      plan.header_slot[lane] = longint'($floor((target - lane_phase[lane]) / rx_period_ns));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_lead[lane] = real'(FIRST_STROBE + offset_base + 6) - (lane_phase[lane] + plan.header_slot[lane] *
                        rx_period_ns - period_ns / 2.0) / period_ns;
      if (model.verbose > 0)
        $display("lane %0d: phase %.4f ns, header lead %.2f cycles", lane, lane_phase[lane], lane_lead[lane]);
    end
    settings_ready = 1'b1;
    $display("run %s, seed %0d, core_clk %.4f ns, rx_clk %.4f ns", test_name, seed, period_ns, rx_period_ns);

    setup_run();
    case (test_name)
      "workload": run_steady(TRAFFIC_WORKLOAD);
      "idle": run_steady(TRAFFIC_IDLE);
      "conflict": run_conflict();
      "skew": run_skew();
      "resets": run_resets();
      "config": run_config();
      "partition": run_partition();
      "lanes": run_lanes();
      "crossbar": run_crossbar();
      "idle_data": run_idle_data();
      default: begin
        model.fail($sformatf("unknown run %s", test_name));
        report();
      end
    endcase
  end

endmodule
