// Unit testbench of lane_rx, one lane on its own clock against a reader on core_clk
module lane_rx_tb;

  timeunit 1ps;
  timeprecision 1fs;

  parameter int EB_DEPTH = 24;

  localparam int POINTER_BITS = $clog2(EB_DEPTH);
  localparam int CODE_OFFSET = ((1 << POINTER_BITS) - EB_DEPTH) / 2;
  localparam int RESET_CYCLES = 16;
  localparam int SKEW_WORDS = EB_DEPTH - 5;
  localparam int WORDS_PER_FRAME = 8;
  localparam realtime CORE_PERIOD = 831.6;

  // The lane runs 200 ppm slower than 3.75 core periods, so that its phase
  // slides through a whole core period every 170 frames and the crossings
  // see every alignment.
  localparam realtime LANE_PERIOD = 3119.1;

  // Scenarios
  typedef enum int {
    T_CODE_TABLE,
    T_POINTER_STEPS,
    T_POINTER_CODES,
    T_LOCK,
    T_IDLE_RELOCK,
    T_STREAM,
    T_IDLE,
    T_SKEW,
    T_FULL,
    T_SINGLE_BAD,
    T_LOCK_LOSS,
    T_CLOCK_PAUSE,
    T_SHORT_RESET,
    T_LONG_RESET,
    T_STOPPED_RESET,
    T_BOUND_CHECKS,
    T_COUNT
  } test_t;

  string test_name [T_COUNT] = '{
    "pointer code table",
    "pointer steps",
    "pointer codes",
    "lock on idle frames after four frames",
    "idle relock at a new entry phase",
    "stream across the wrap",
    "idle and other frame kinds",
    "skew near the limit",
    "full buffer",
    "single bad frame",
    "lock loss and relock",
    "lane clock paused",
    "one-cycle reset",
    "long reset",
    "reset while the lane clock is stopped",
    "bound checks of idle clocking and frame flags"
  };

  int    failures [T_COUNT];
  bit    ran [T_COUNT];
  test_t current = T_LOCK;

  function automatic void fail(input test_t test, input string message);
    if (failures[test] < 5) begin
      $display("FAIL %s at %t: %s", test_name[test], $realtime, message);
    end
    failures[test]++;
  endfunction

  // Clocks
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  bit   lane_clock_run = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  // A stopped lane clock stays low
  initial begin
    #(1234.5);
    forever begin
      #(LANE_PERIOD / 2);
      if (lane_clock_run || lane_clk) begin
        lane_clk = !lane_clk;
      end
    end
  end

  // Device under test
  logic [31:0] lane_data = '0;
  logic        lane_frame = 1'b0;
  logic        reset_request = 1'b1;
  logic        pop = 1'b0;
  logic        in_reset;
  logic        locked;
  logic        head_valid;
  logic [32:0] head_word;

  lane_rx #(
    .EB_DEPTH(EB_DEPTH)
  ) dut (
    .write_clk    (lane_clk),
    .lane_data    (lane_data),
    .lane_frame   (lane_frame),
    .clk          (core_clk),
    .scan_en      (1'b0),
    .reset_request(reset_request),
    .pop          (pop),
    .in_reset     (in_reset),
    .locked       (locked),
    .head_valid   (head_valid),
    .head_word    (head_word)
  );

  // Lane words, changed on the falling edge of the lane clock. Every word
  // carries a running number in bits 25:0, so that a lost or repeated word
  // shows in the data.
  typedef enum int {
    KIND_DATA,
    KIND_IDLE,
    KIND_OTHER
  } frame_kind_t;

  frame_kind_t frame_kind = KIND_IDLE;
  int          word_position = 0;
  int          frame_number = 0;
  logic [25:0] word_number = 26'd1;
  int          missing_flags = 0;
  int          early_flags = 0;
  longint      words_sent = 0;

  function automatic logic [1:0] kind_bits(input frame_kind_t kind, input int number);
    logic [1:0] bits;
    case (kind)
      KIND_DATA: bits = 2'b10;
      KIND_IDLE: bits = 2'b01;
      default:   bits = number[0] ? 2'b11 : 2'b00;
    endcase
    return bits;
  endfunction

  always @(negedge lane_clk) begin
    logic [5:0] noise;

    // An early flag cuts the frame short after word 3
    if ((word_position == 4) && (early_flags > 0)) begin
      early_flags--;
      word_position = 0;
    end

    noise = 6'($urandom);
    if (word_position == 0) begin
      lane_data <= {kind_bits(frame_kind, frame_number), frame_number[3:0], word_number};
      if (missing_flags > 0) begin
        missing_flags--;
        lane_frame <= 1'b0;
      end else begin
        lane_frame <= 1'b1;
      end
      frame_number++;
    end else begin
      lane_data <= {noise, word_number};
      lane_frame <= 1'b0;
    end

    word_number++;
    words_sent++;
    word_position = (word_position + 1) % WORDS_PER_FRAME;
  end

  // Reference of the write side: the input register, the frame check and
  // the lock as the specification gives them. It takes the write side's
  // reset from the device, since the time of that crossing is free.
  logic [32:0] model_input;
  int          model_gap;
  bit          model_framed;
  int          model_good;
  bit          model_bad_once;
  bit          model_lock;
  bit          model_data_frame;
  bit          model_in_reset;
  realtime     model_lock_time = 0;
  int          lock_rises = 0;
  int          lock_falls = 0;
  int          good_run = 0;
  int          lock_goods = 0;

  // Bit 33 of an expected word marks data bits that are free: words 1 to 7
  // of a frame that is not data keep only their frame flag.
  logic [33:0] expected [$];

  always @(posedge lane_clk) begin
    bit          flag;
    bit          good;
    bit          bad;
    bit          lock_before;

    model_in_reset = dut.write_reset;
    if (model_in_reset) begin
      model_gap = 0;
      model_framed = 1'b0;
      model_good = 0;
      model_bad_once = 1'b0;
      model_data_frame = 1'b0;
      if (model_lock) begin
        model_lock = 1'b0;
        model_lock_time = $realtime;
      end
      good_run = 0;
      expected.delete();
    end else if (!$isunknown(model_input)) begin
      flag = model_input[32];
      good = model_framed && flag && (model_gap == WORDS_PER_FRAME - 1);
      bad = model_framed && (flag != (model_gap == WORDS_PER_FRAME - 1));
      lock_before = model_lock;

      if (good) begin
        good_run++;
        model_bad_once = 1'b0;
        if (model_good == 3) begin
          model_lock = 1'b1;
        end else begin
          model_good++;
        end
      end else if (bad) begin
        model_good = 0;
        if (model_lock && model_bad_once) begin
          model_lock = 1'b0;
          model_bad_once = 1'b0;
        end else begin
          model_bad_once = model_lock;
        end
      end

      if (model_lock != lock_before) begin
        model_lock_time = $realtime;
        if (model_lock) begin
          lock_rises++;
          lock_goods = good_run;
        end else begin
          lock_falls++;
        end
        good_run = 0;
      end

      if (model_lock) begin
        expected.push_back({!flag && !model_data_frame, model_input});
      end

      if (flag) begin
        model_gap = 0;
        model_framed = 1'b1;
        model_data_frame = (model_input[31:30] == 2'b10);
      end else begin
        model_gap = (model_gap + 1) % WORDS_PER_FRAME;
      end
    end
    model_input = {lane_frame, lane_data};
  end

  // Pointer codes: the reflected code of the next power of two, trimmed by
  // the same number of states at both ends
  logic [POINTER_BITS-1:0] code_table [EB_DEPTH];

  function automatic int code_index(input logic [POINTER_BITS-1:0] code);
    int index;
    index = -1;
    for (int i = 0; i < EB_DEPTH; i++) begin
      if (code_table[i] === code) begin
        index = i;
      end
    end
    return index;
  endfunction

  initial begin
    int unsigned value;
    for (int i = 0; i < EB_DEPTH; i++) begin
      value = i + CODE_OFFSET;
      code_table[i] = POINTER_BITS'(value ^ (value >> 1));
    end
    ran[T_CODE_TABLE] = 1'b1;
    for (int i = 0; i < EB_DEPTH; i++) begin
      if ($countones(code_table[i] ^ code_table[(i + 1) % EB_DEPTH]) != 1) begin
        fail(T_CODE_TABLE, $sformatf("codes %0d and %0d differ in more than one bit", i, (i + 1) % EB_DEPTH));
      end
      for (int j = 0; j < i; j++) begin
        if (code_table[i] == code_table[j]) begin
          fail(T_CODE_TABLE, $sformatf("codes %0d and %0d are equal", i, j));
        end
      end
    end
  end

  // Pointer steps, checked on every edge of each pointer's own clock. A
  // step into reset may move several bits, because the other side is held
  // in reset then. The synchronized copies may move several steps between
  // two edges of the slower clock, so for them we check only that every
  // value taken is a code of the table.
  int write_wraps = 0;
  int read_wraps = 0;
  int write_steps = 0;
  int read_steps = 0;

  task automatic check_step(
    input string                   bus,
    input logic [POINTER_BITS-1:0] old_code,
    input logic [POINTER_BITS-1:0] new_code,
    inout int                      steps,
    inout int                      wraps
  );
    int old_index;
    int new_index;
    if ($isunknown(new_code)) begin
      fail(T_POINTER_CODES, $sformatf("%s is unknown", bus));
    end else if (!$isunknown(old_code) && (old_code !== new_code)) begin
      steps++;
      if ($countones(old_code ^ new_code) > 1) begin
        fail(T_POINTER_STEPS, $sformatf("%s moved %0d bits, %b to %b", bus, $countones(old_code ^ new_code), old_code, new_code));
      end
      old_index = code_index(old_code);
      new_index = code_index(new_code);
      if ((old_index < 0) || (new_index != (old_index + 1) % EB_DEPTH)) begin
        fail(T_POINTER_CODES, $sformatf("%s stepped %b to %b, off the code", bus, old_code, new_code));
      end else if (new_index == 0) begin
        wraps++;
      end
    end
  endtask

  logic [POINTER_BITS-1:0] write_code;
  logic [POINTER_BITS-1:0] read_code;
  bit                      write_checked = 1'b0;
  bit                      read_checked = 1'b0;
  bit                      write_reset_edge;
  bit                      read_reset_edge;
  int                      synced_codes = 0;

  task automatic check_code(input string bus, input logic [POINTER_BITS-1:0] code);
    if (!$isunknown(code)) begin
      synced_codes++;
      if (code_index(code) < 0) begin
        fail(T_POINTER_CODES, $sformatf("%s took %b, which is no code", bus, code));
      end
    end
  endtask

  // Each side is checked from its first reset on
  always @(posedge lane_clk) begin
    if (write_checked && !write_reset_edge) begin
      check_step("write pointer", write_code, dut.write_gray, write_steps, write_wraps);
      check_code("read pointer at the write side", dut.read_gray_sync);
    end
    write_code = dut.write_gray;
    write_reset_edge = (dut.write_reset !== 1'b0);
    write_checked = write_checked || (dut.write_reset === 1'b1);
  end

  always @(posedge core_clk) begin
    if (read_checked && !read_reset_edge) begin
      check_step("read pointer", read_code, dut.read_gray, read_steps, read_wraps);
      check_code("write pointer at the read side", dut.write_gray_sync);
    end
    read_code = dut.read_gray;
    read_reset_edge = (dut.in_reset !== 1'b0);
    read_checked = read_checked || (dut.in_reset === 1'b1);
  end

  // Reader. Pop is decided on the falling edge of core_clk from head_valid
  // and taken on the next rising edge, where in_reset can't yet have moved.
  typedef enum int {
    READ_STALL,
    READ_TO_HEADER,
    READ_FREE,
    READ_RANDOM,
    READ_SCHEDULE
  } read_mode_t;

  read_mode_t read_mode = READ_STALL;
  int         schedule_cycle = 0;
  int         late_words = 0;
  int         words_read = 0;
  int         max_occupancy = 0;
  int         gaps_allowed = 0;
  int         gaps_seen = 0;
  int         words_before_gap = 0;
  longint     core_cycle = 0;

  function automatic bit schedule_slot(input int cycle);
    return (cycle == 0) || (cycle == 4) || (cycle == 8) || (cycle == 12) || (cycle == 15) || (cycle == 19) ||
           (cycle == 23) || (cycle == 27);
  endfunction

  function automatic bit word_fits(input logic [32:0] word, input logic [33:0] due);
    return (word[32] === due[32]) && (due[33] || (word[31:0] === due[31:0]));
  endfunction

  // Entries are counted on the read side from its reset, so that we see
  // where each header sits. An idle payload word read from an entry whose
  // last word was a header is the case where an unwritten flag would show
  // an old header.
  int read_entry = 0;
  bit header_entry [EB_DEPTH];
  int payload_over_header = 0;
  int exact_data_words = 0;

  task automatic check_word(input logic [32:0] word);
    int position;
    if (expected.size() == 0) begin
      fail(current, $sformatf("read %h, which was never due", word));
    end else if (word_fits(word, expected[0])) begin
      if (!expected[0][32] && !expected[0][33]) begin
        exact_data_words++;
      end
      if (!expected[0][32] && expected[0][33] && header_entry[read_entry]) begin
        payload_over_header++;
      end
      void'(expected.pop_front());
      if (gaps_seen == 0) begin
        words_before_gap++;
      end
    end else begin
      position = -1;
      if (gaps_allowed > 0) begin
        for (int i = 1; i < expected.size(); i++) begin
          if ((position < 0) && word_fits(word, expected[i])) begin
            position = i;
          end
        end
      end
      if (position > 0) begin
        gaps_allowed--;
        gaps_seen++;
        for (int i = 0; i <= position; i++) begin
          void'(expected.pop_front());
        end
      end else begin
        if (expected[0][32] === 1'b1) begin
          fail(current, $sformatf("entry %0d: read %h where the header %h was due", read_entry, word, expected[0][32:0]));
        end else if (word[32] !== 1'b0) begin
          fail(current, $sformatf("entry %0d: frame flag %b on a payload word", read_entry, word[32]));
        end else begin
          fail(current, $sformatf("entry %0d: read %h where %h was due", read_entry, word, expected[0][32:0]));
        end
        void'(expected.pop_front());
      end
    end
    header_entry[read_entry] = (word[32] === 1'b1);
    read_entry = (read_entry + 1) % EB_DEPTH;
  endtask

  always @(negedge core_clk) begin
    bit take;

    core_cycle++;
    if (in_reset === 1'b1) begin
      expected.delete();
      read_entry = 0;
    end
    if (expected.size() > max_occupancy) begin
      max_occupancy = expected.size();
    end

    take = 1'b0;
    case (read_mode)
      READ_FREE: begin
        take = (head_valid === 1'b1);
      end
      READ_TO_HEADER: begin
        take = (head_valid === 1'b1) && (head_word[32] !== 1'b1);
      end
      READ_RANDOM: begin
        take = (head_valid === 1'b1) && ($urandom_range(3) != 0);
      end
      READ_SCHEDULE: begin
        if (schedule_slot(schedule_cycle)) begin
          if (head_valid === 1'b1) begin
            take = 1'b1;
          end else begin
            late_words++;
            fail(current, "a scheduled word was not in the buffer");
          end
        end
        schedule_cycle = (schedule_cycle + 1) % 30;
      end
      default: begin
        take = 1'b0;
      end
    endcase

    if ((head_valid !== 1'b0) && (in_reset === 1'b1)) begin
      fail(current, "head_valid is not low in reset");
    end
    if (take) begin
      check_word(head_word);
      words_read++;
    end
    pop <= take;
  end

  // Lock status, compared with the reference once its crossing has settled
  always @(posedge core_clk) begin
    if (in_reset === 1'b1) begin
      if (locked !== 1'b0) begin
        fail(current, "locked is set in reset");
      end
    end else if (in_reset === 1'b0) begin
      if (($realtime - model_lock_time > 3 * LANE_PERIOD) && (locked !== model_lock)) begin
        fail(current, $sformatf("locked is %b, the reference %b", locked, model_lock));
      end
    end
  end

  // Reset handshake: the write side must go into reset and out of it again
  // before the read side leaves reset, and a request of one cycle must hold
  // the lane in reset for at least RESET_CYCLES cycles.
  bit     write_reset_rose = 1'b0;
  bit     write_reset_fell = 1'b0;
  longint reset_start = 0;
  longint reset_length = 0;
  int     read_resets = 0;
  bit     previous_in_reset = 1'b0;

  always @(posedge dut.write_reset) begin
    write_reset_rose = 1'b1;
  end

  always @(negedge dut.write_reset) begin
    if (write_reset_rose) begin
      write_reset_fell = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if ((in_reset === 1'b1) && !previous_in_reset) begin
      reset_start = core_cycle;
    end
    if ((in_reset === 1'b0) && previous_in_reset) begin
      reset_length = core_cycle - reset_start;
      read_resets++;
      if (!(write_reset_rose && write_reset_fell)) begin
        fail(current, "the read side left reset before the write side had been in reset and out");
      end
      write_reset_rose = 1'b0;
      write_reset_fell = 1'b0;
    end
    previous_in_reset = (in_reset === 1'b1);
  end

  // Steps of the run
  task automatic wait_core(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_frames(input int frames);
    repeat (frames * WORDS_PER_FRAME) begin
      @(posedge lane_clk);
    end
  endtask

  task automatic request_reset(input int cycles);
    @(negedge core_clk);
    reset_request = 1'b1;
    repeat (cycles) begin
      @(negedge core_clk);
    end
    reset_request = 1'b0;
  endtask

  task automatic wait_for_lock(input int frames);
    int waited;
    waited = 0;
    while (!((in_reset === 1'b0) && (locked === 1'b1)) && (waited < frames * WORDS_PER_FRAME)) begin
      @(posedge lane_clk);
      waited++;
    end
    if (locked !== 1'b1) begin
      fail(current, $sformatf("no lock within %0d frames", frames));
    end
  endtask

  task automatic drain();
    read_mode = READ_FREE;
    wait_core(40);
  endtask

  task automatic start(input test_t test);
    current = test;
    ran[test] = 1'b1;
  endtask

  initial begin
    int words_at_start;
    int reads_at_start;
    int wraps_at_start;
    int falls_at_start;
    int rises_at_start;

    $timeformat(-9, 1, " ns", 0);

    // Power-up: reset, then idle frames until the lane locks, so that the
    // entries of idle payload words were never written before
    start(T_LOCK);
    read_mode = READ_FREE;
    wait_core(20);
    @(negedge core_clk);
    reset_request = 1'b0;
    wait_core(60);
    if (in_reset !== 1'b0) begin
      fail(T_LOCK, "the lane is still in reset 60 cycles after the request");
    end
    wait_for_lock(8);
    if (lock_rises != 1) begin
      fail(T_LOCK, $sformatf("the reference locked %0d times", lock_rises));
    end
    if (lock_goods != 4) begin
      fail(T_LOCK, $sformatf("locked after %0d good frames", lock_goods));
    end
    wait_frames(4);
    if (words_read == 0) begin
      fail(T_LOCK, "no word was read after the lock");
    end

    // Idle frames lose the lock and regain it with their headers four entries
    // on, stay idle for four laps of the buffer and turn into data frames
    start(T_IDLE_RELOCK);
    falls_at_start = lock_falls;
    rises_at_start = lock_rises;
    missing_flags = 1;
    wait (missing_flags == 0);
    early_flags = 1;
    wait_frames(2);
    if ((lock_falls != falls_at_start + 1) || (locked !== 1'b0)) begin
      fail(T_IDLE_RELOCK, "the lock held through two bad idle frames");
    end
    wait_for_lock(8);
    if ((lock_rises != rises_at_start + 1) || (lock_goods != 4)) begin
      fail(T_IDLE_RELOCK, $sformatf("locked again after %0d good frames", lock_goods));
    end
    words_at_start = payload_over_header;
    wait_frames(4 * EB_DEPTH / WORDS_PER_FRAME + 1);
    frame_kind = KIND_DATA;
    reads_at_start = exact_data_words;
    wait_frames(6);
    drain();
    $display("idle relock: %0d idle payload words read from entries that last held a header, %0d data words after them",
             payload_over_header - words_at_start, exact_data_words - reads_at_start);
    if (payload_over_header == words_at_start) begin
      fail(T_IDLE_RELOCK, "no idle payload word was read from an entry that held a header before the relock");
    end
    if (exact_data_words - reads_at_start < 6 * (WORDS_PER_FRAME - 1)) begin
      fail(T_IDLE_RELOCK, "too few data words read after the idle frames");
    end

    // Many wraps of both pointers, with the reader pausing at random
    start(T_STREAM);
    words_at_start = words_read;
    wraps_at_start = read_wraps;
    read_mode = READ_RANDOM;
    wait_frames(300);
    read_mode = READ_FREE;
    wait_frames(300);
    if (read_wraps - wraps_at_start < 150) begin
      fail(T_STREAM, $sformatf("only %0d wraps of the read pointer", read_wraps - wraps_at_start));
    end
    if (words_read - words_at_start < 4500) begin
      fail(T_STREAM, $sformatf("only %0d words read", words_read - words_at_start));
    end

    // Idle frames and frames of the other two kinds keep only the frame flag
    // of their words 1 to 7
    start(T_IDLE);
    reads_at_start = words_read;
    frame_kind = KIND_IDLE;
    wait_frames(40);
    frame_kind = KIND_OTHER;
    wait_frames(10);
    frame_kind = KIND_DATA;
    wait_frames(4);
    if (words_read - reads_at_start < 400) begin
      fail(T_IDLE, "too few words read");
    end

    // The reader lags the lane by the specified limit of skew and then reads
    // on the release schedule, one frame every 30 cycles, from a header
    start(T_SKEW);
    read_mode = READ_TO_HEADER;
    @(negedge core_clk);
    while (!((expected.size() > SKEW_WORDS) && (head_valid === 1'b1) && (head_word[32] === 1'b1))) begin
      @(negedge core_clk);
    end
    schedule_cycle = 0;
    read_mode = READ_SCHEDULE;
    max_occupancy = 0;
    wait_frames(64);
    drain();
    $display("skew: %0d words of skew, at most %0d words in the buffer, %0d late", SKEW_WORDS, max_occupancy, late_words);
    if (max_occupancy > EB_DEPTH - 1) begin
      fail(T_SKEW, "more words in flight than the buffer holds");
    end

    // A full buffer drops the words that meet it and keeps the rest intact
    start(T_FULL);
    read_mode = READ_STALL;
    gaps_allowed = 1;
    gaps_seen = 0;
    wait_core(20);
    words_before_gap = 0;
    wait_frames(3 * EB_DEPTH / WORDS_PER_FRAME + 2);
    read_mode = READ_FREE;
    wait_frames(4);
    if (gaps_seen != 1) begin
      fail(T_FULL, $sformatf("%0d gaps in the words read after the stall", gaps_seen));
    end
    if (words_before_gap != EB_DEPTH - 1) begin
      fail(T_FULL, $sformatf("%0d words before the gap, where the buffer holds %0d", words_before_gap, EB_DEPTH - 1));
    end
    gaps_allowed = 0;

    // One bad frame keeps the lock
    start(T_SINGLE_BAD);
    falls_at_start = lock_falls;
    missing_flags = 1;
    wait (missing_flags == 0);
    wait_frames(3);
    if ((lock_falls != falls_at_start) || (locked !== 1'b1)) begin
      fail(T_SINGLE_BAD, "one bad frame broke the lock");
    end

    // Two bad frames in a row break it, and four good ones bring it back
    start(T_LOCK_LOSS);
    falls_at_start = lock_falls;
    rises_at_start = lock_rises;
    missing_flags = 1;
    wait (missing_flags == 0);
    early_flags = 1;
    wait_frames(2);
    if (lock_falls != falls_at_start + 1) begin
      fail(T_LOCK_LOSS, "the reference kept its lock through two bad frames");
    end
    if (locked !== 1'b0) begin
      fail(T_LOCK_LOSS, "locked is still set after two bad frames");
    end
    wait_for_lock(8);
    if ((lock_rises != rises_at_start + 1) || (lock_goods != 4)) begin
      fail(T_LOCK_LOSS, $sformatf("locked again after %0d good frames", lock_goods));
    end
    wait_frames(8);

    // A pause of the lane clock outside reset loses nothing
    start(T_CLOCK_PAUSE);
    words_at_start = words_read;
    lane_clock_run = 1'b0;
    wait_core(100);
    lane_clock_run = 1'b1;
    wait_frames(8);
    if (locked !== 1'b1) begin
      fail(T_CLOCK_PAUSE, "the lock was lost over the pause");
    end

    // A request of one cycle resets the lane for at least RESET_CYCLES
    start(T_SHORT_RESET);
    reads_at_start = read_resets;
    request_reset(1);
    wait_core(3);
    if (in_reset !== 1'b1) begin
      fail(T_SHORT_RESET, "in_reset did not follow the request");
    end
    wait_core(RESET_CYCLES + 60);
    if (in_reset !== 1'b0) begin
      fail(T_SHORT_RESET, "the lane is still in reset");
    end
    if (read_resets != reads_at_start + 1) begin
      fail(T_SHORT_RESET, "no reset of the read side was seen");
    end else if (reset_length < longint'(RESET_CYCLES)) begin
      fail(T_SHORT_RESET, $sformatf("the read side was in reset for %0d cycles", reset_length));
    end
    wait_for_lock(8);
    wait_frames(8);

    // A long request holds the lane for as long as it lasts
    start(T_LONG_RESET);
    request_reset(100);
    wait_core(60);
    if (reset_length < 100) begin
      fail(T_LONG_RESET, $sformatf("the read side was in reset for %0d cycles", reset_length));
    end
    wait_for_lock(8);
    wait_frames(8);

    // With the lane clock stopped, a reset holds the lane until the clock
    // returns, and the lane then locks again
    start(T_STOPPED_RESET);
    lane_clock_run = 1'b0;
    wait_core(10);
    reads_at_start = read_resets;
    request_reset(1);
    wait_core(3);
    repeat (400) begin
      @(negedge core_clk);
      if ((in_reset !== 1'b1) || (head_valid !== 1'b0) || (locked !== 1'b0)) begin
        fail(T_STOPPED_RESET, "the lane left reset while its clock was stopped");
        break;
      end
    end
    lane_clock_run = 1'b1;
    wait_core(60);
    if (in_reset !== 1'b0) begin
      fail(T_STOPPED_RESET, "the lane is still in reset 60 cycles after its clock returned");
    end
    if (read_resets != reads_at_start + 1) begin
      fail(T_STOPPED_RESET, "no reset of the read side was seen");
    end
    wait_for_lock(8);
    wait_frames(16);
    drain();

    // Pointer steps and codes over the whole run
    ran[T_POINTER_STEPS] = 1'b1;
    ran[T_POINTER_CODES] = 1'b1;
    if ((write_wraps < 200) || (read_wraps < 200)) begin
      fail(T_POINTER_STEPS, $sformatf("only %0d wraps of the write pointer and %0d of the read pointer", write_wraps, read_wraps));
    end
    $display("pointers: %0d write steps with %0d wraps, %0d read steps with %0d wraps, %0d synchronized codes",
             write_steps, write_wraps, read_steps, read_wraps, synced_codes);
    $display("words: %0d sent, %0d read", words_sent, words_read);

    finish();
  end

  // Watchdog
  initial begin
    #(400us);
    fail(current, "the run did not finish");
    finish();
  end

  task automatic finish();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    ran[T_BOUND_CHECKS] = 1'b1;
    failures[T_BOUND_CHECKS] += dut.u_lane_rx_checks.errors;
    for (int t = 0; t < T_COUNT; t++) begin
      if (!ran[t]) begin
        fail(test_t'(t), "did not run");
      end
      if (failures[t] == 0) begin
        passed++;
        $display("PASS %s", test_name[t]);
      end else begin
        failed++;
        $display("FAIL %s: %0d errors", test_name[t], failures[t]);
      end
    end
    $display("lane_rx_tb EB_DEPTH=%0d", EB_DEPTH);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "lane_rx_tb: %0d of %0d tests failed", failed, T_COUNT);
    end
    $finish;
  endtask

endmodule
