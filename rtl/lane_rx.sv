// Lane receiver, with frame lock and the elastic buffer from rx_clk to core_clk.
// The write side locks on the frame flag and then writes every word, whose
// data bits are kept only for headers and data frames. Both pointers step
// through a Gray code of exactly EB_DEPTH states, so the buffer holds at most
// EB_DEPTH - 1 words to tell full from empty. The read side leaves a lane
// reset only after the write side has been seen entering and leaving it.
module lane_rx #(
  parameter int EB_DEPTH = 16
) (
  input  logic        write_clk,
  input  logic [31:0] lane_data,
  input  logic        lane_frame,

  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_request,
  input  logic        pop,
  output logic        in_reset,
  output logic        locked,
  output logic        head_valid,
  output logic [32:0] head_word
);

  import tcb_pkg::*;

  localparam int POINTER_BITS = $clog2(EB_DEPTH);
  localparam int GRAY_OFFSET = ((1 << POINTER_BITS) - EB_DEPTH) / 2;
  localparam logic [POINTER_BITS-1:0] LAST_INDEX = POINTER_BITS'(EB_DEPTH - 1);

  typedef logic [POINTER_BITS-1:0] pointer_t;

  // Reflected code of the next power of two, trimmed at both ends
  function automatic pointer_t to_gray(input pointer_t index);
    pointer_t shifted;
    shifted = index + POINTER_BITS'(GRAY_OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic pointer_t next_index(input pointer_t index);
    pointer_t result;
    if (index == LAST_INDEX) begin
      result = '0;
    end else begin
      result = index + 1'b1;
    end
    return result;
  endfunction

  // Core side: reset request
  logic [4:0] hold_count;
  logic       request_held;
  logic       reset_to_write;
  logic       write_reset_seen;
  logic       write_entered;
  logic       handshake_clk;

  // Outside a request and a reset every register of the handshake holds
  // its value, so the gate opens only while one of them is set.
  clock_gate u_handshake_gate (
    .clk        (clk),
    .enable     (reset_request || request_held || in_reset || write_entered || reset_to_write),
    .test_enable(scan_en),
    .gated_clk  (handshake_clk)
  );

  always_ff @(posedge handshake_clk) begin
    if (reset_request) begin
      hold_count <= 5'(LANE_RESET_CYCLES - 1);
    end else if (hold_count != 5'd0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  always_ff @(posedge handshake_clk) begin
    request_held <= reset_request || (hold_count != 5'd0);
  end

  // Read side leaves reset after the write side has been seen in and out
  always_ff @(posedge handshake_clk) begin
    if (request_held) begin
      in_reset <= 1'b1;
      write_entered <= write_entered || write_reset_seen;
    end else if (in_reset) begin
      write_entered <= write_entered || write_reset_seen;
      if (write_entered && !write_reset_seen) begin
        in_reset <= 1'b0;
      end
    end else begin
      write_entered <= 1'b0;
    end
  end

  // The request stays up until the write side has shown it, so that a lane
  // whose rx_clk was stopped during the request still resets when it restarts.
  always_ff @(posedge handshake_clk) begin
    reset_to_write <= request_held || (in_reset && !write_entered);
  end

  // Write side

  logic          write_reset;
  logic [31:0]   data_in;
  logic          frame_in;
  logic          data_frame;
  logic [2:0]    word_gap;
  logic          framed;
  logic [1:0]    good_count;
  logic          bad_once;
  logic          lock;
  pointer_t      write_index;
  pointer_t      write_gray;
  pointer_t      read_gray;
  pointer_t      read_gray_sync;
  logic          write_armed;

  bit_sync u_reset_sync (
    .clk(write_clk),
    .d  (reset_to_write),
    .q  (write_reset)
  );

  bit_sync u_reset_back_sync (
    .clk(clk),
    .d  (write_reset),
    .q  (write_reset_seen)
  );

  bit_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk(write_clk),
    .d  (read_gray),
    .q  (read_gray_sync)
  );

  // Input register
  logic data_frame_next;
  logic input_enable;
  logic input_clk;

  always_ff @(posedge write_clk) begin
    frame_in <= lane_frame;
  end

  assign data_frame_next = frame_in ? (data_in[31:30] == 2'b10) : data_frame;

  // The data bits are taken for a flagged word at the pin and for the words of a
  // data frame. The flag, not the word counter, opens the gate, so that a header
  // that comes out of place is still captured.
  assign input_enable = lane_frame || data_frame_next;

  clock_gate u_input_gate (
    .clk        (write_clk),
    .enable     (input_enable),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    data_in <= lane_data;
  end

  // Frame check: the flag is due exactly 8 words after the last one
  logic frame_due;
  logic frame_good;
  logic frame_bad;

  assign frame_due = (word_gap == 3'd7);
  assign frame_good = framed && frame_in && frame_due;
  assign frame_bad = framed && (frame_in != frame_due);

  // Lock after 4 good frames, lose it after 2 bad ones
  logic       lock_next;
  logic [1:0] good_count_next;
  logic       bad_once_next;

  always_comb begin
    lock_next = lock;
    good_count_next = good_count;
    bad_once_next = bad_once;
    if (frame_good) begin
      bad_once_next = 1'b0;
      if (good_count == 2'd3) begin
        lock_next = 1'b1;
      end else begin
        good_count_next = good_count + 2'd1;
      end
    end else if (frame_bad) begin
      good_count_next = 2'd0;
      if (lock && bad_once) begin
        lock_next = 1'b0;
        bad_once_next = 1'b0;
      end else begin
        bad_once_next = lock;
      end
    end
  end

  // Write while locked and not full
  logic     buffer_full;
  logic     write_word;
  logic     write_armed_next;

  assign buffer_full = (to_gray(next_index(write_index)) == read_gray_sync);
  assign write_word = lock_next && !buffer_full;

  // The entry at write_index is clocked whenever a write may come, and a
  // word that is then dropped leaves only the free entry changed.
  assign write_armed_next = lock_next || (good_count_next == 2'd3);

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      word_gap <= 3'd0;
      framed <= 1'b0;
      data_frame <= 1'b0;
      good_count <= 2'd0;
      bad_once <= 1'b0;
      lock <= 1'b0;
      write_index <= '0;
      write_gray <= to_gray('0);
      write_armed <= 1'b0;
    end else begin
      if (frame_in) begin
        word_gap <= 3'd0;
        framed <= 1'b1;
      end else begin
        word_gap <= word_gap + 3'd1;
      end
      data_frame <= data_frame_next;
      good_count <= good_count_next;
      bad_once <= bad_once_next;
      lock <= lock_next;
      write_armed <= write_armed_next;
      if (write_word) begin
        write_index <= next_index(write_index);
        write_gray <= to_gray(next_index(write_index));
      end
    end
  end

  // Words 1 to 7 of an idle frame carry nothing that is read, so only their
  // frame flag is written. The read side tests the flag of every word, and an
  // entry left unwritten would still show an old header.
  logic data_word;

  assign data_word = frame_in || data_frame;

  // Buffer entries in groups of four, a clock gate for each group and two
  // for each entry below it, so that a lane edge reaches the gates of one
  // group only. The enables are decoded from the write index register
  // rather than kept in a register bank of their own, which saves EB_DEPTH
  // flops that would run on every lane edge. At the lane clock period the
  // decoders fit ahead of the gates with room to spare.
  localparam int GROUP_BITS = 2;
  localparam int GROUP_SIZE = 1 << GROUP_BITS;
  localparam int GROUPS = (EB_DEPTH + GROUP_SIZE - 1) / GROUP_SIZE;

  logic [32:0]       entry [EB_DEPTH];
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_enable[g] = write_armed && (write_index[POINTER_BITS-1:GROUP_BITS] == (POINTER_BITS - GROUP_BITS)'(g));

    clock_gate u_gate (
      .clk        (write_clk),
      .enable     (group_enable[g]),
      .test_enable(scan_en),
      .gated_clk  (group_clk[g])
    );
  end

  // The flag and data gates of an entry are siblings under the group gate,
  // because the lane tree has no insertion left for a third gate level.
  // data_enable repeats the group's condition, so that it alone tells when
  // the entry's data bits take an edge.
  for (genvar i = 0; i < EB_DEPTH; i++) begin : g_entry
    logic        entry_enable;
    logic        data_enable;
    logic        flag_clk;
    logic        data_clk;
    logic        word_flag;
    logic [31:0] word;

    assign entry_enable = (write_index[GROUP_BITS-1:0] == GROUP_BITS'(i % GROUP_SIZE));
    assign data_enable = group_enable[i / GROUP_SIZE] && entry_enable && data_word;

    clock_gate u_flag_gate (
      .clk        (group_clk[i / GROUP_SIZE]),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (flag_clk)
    );

    clock_gate u_data_gate (
      .clk        (group_clk[i / GROUP_SIZE]),
      .enable     (data_enable),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge flag_clk) begin
      word_flag <= frame_in;
    end

    always_ff @(posedge data_clk) begin
      word <= data_in;
    end

    assign entry[i] = {word_flag, word};
  end

  // Read side

  pointer_t read_index;
  pointer_t write_gray_sync;
  logic     lock_sync;

  bit_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk(clk),
    .d  (write_gray),
    .q  (write_gray_sync)
  );

  bit_sync u_lock_sync (
    .clk(clk),
    .d  (lock),
    .q  (lock_sync)
  );

  // Read pointer, clocked only on a pop or in reset
  pointer_t read_index_next;
  pointer_t read_gray_next;
  logic     pointer_enable;
  logic     pointer_clk;

  always_comb begin
    read_index_next = read_index;
    read_gray_next = read_gray;
    if (in_reset) begin
      read_index_next = '0;
      read_gray_next = to_gray('0);
    end else if (pop) begin
      read_index_next = next_index(read_index);
      read_gray_next = to_gray(next_index(read_index));
    end
  end

  assign pointer_enable = in_reset || pop;

  clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     (pointer_enable),
    .test_enable(scan_en),
    .gated_clk  (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    read_index <= read_index_next;
    read_gray <= read_gray_next;
  end

  assign head_valid = !in_reset && (read_gray != write_gray_sync);
  // An index past the last entry only exists before the first reset. Reading zero
  // there keeps the read inside the array, so the word is never unknown.
  if (EB_DEPTH == (1 << POINTER_BITS)) begin : g_head_full
    assign head_word = entry[read_index];
  end else begin : g_head_trimmed
    assign head_word = (read_index > LAST_INDEX) ? '0 : entry[read_index];
  end
  assign locked = lock_sync && !in_reset;

  // Checks

  // Armed once each side has been in reset at two edges in a row, since a random start
  // shows pointers that no reset has set yet
  logic write_reset_previous = 1'b0;
  logic write_checks_armed = 1'b0;
  logic read_reset_previous = 1'b0;
  logic read_checks_armed = 1'b0;

  always_ff @(posedge write_clk) begin
    write_reset_previous <= write_reset;
    if (write_reset && write_reset_previous) begin
      write_checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    read_reset_previous <= in_reset;
    if (in_reset && read_reset_previous) begin
      read_checks_armed <= 1'b1;
    end
  end

  // Each pointer bus moves by at most one bit per edge, the wrap included
  write_gray_step : assert property (
    @(posedge write_clk) disable iff (!write_checks_armed)
    !$past(write_reset) |-> $onehot0(write_gray ^ $past(write_gray))
  );

  read_gray_step : assert property (
    @(posedge clk) disable iff (!read_checks_armed)
    !$past(in_reset) |-> $onehot0(read_gray ^ $past(read_gray))
  );

  // The read pointer's gate is open at every edge where the pointer moves
  read_pointer_held : assert property (
    @(posedge clk) disable iff (!read_checks_armed)
    !pointer_enable |-> (read_index_next == read_index) && (read_gray_next == read_gray)
  );

  // An entry takes data bits only from a word that the input register took at
  // the edge before
  data_word_taken : assert property (
    @(posedge write_clk) disable iff (!write_checks_armed)
    data_word |-> $past(input_enable)
  );

endmodule
