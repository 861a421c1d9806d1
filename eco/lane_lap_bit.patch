Release 1.3: both elastic-buffer pointers carry a lap bit above the index
code, so the buffer holds EB_DEPTH words and the lanes tolerate EB_DEPTH - 4
words of skew. The unit test reads the lane on the deskew's release schedule.

diff --git a/rtl/lane_rx.sv b/rtl/lane_rx.sv
index 001585b..0b29348 100644
--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -1,9 +1,10 @@
 // Lane receiver, with frame lock and the elastic buffer from rx_clk to core_clk.
 // The write side locks on the frame flag and then writes every word, whose
 // data bits are kept only for headers and data frames. Both pointers step
-// through a Gray code of exactly EB_DEPTH states, so the buffer holds at most
-// EB_DEPTH - 1 words to tell full from empty. The read side leaves a lane
-// reset only after the write side has been seen entering and leaving it.
+// through a Gray code of exactly EB_DEPTH states, with a lap bit on top that
+// tells full from empty, so the buffer holds EB_DEPTH words. The read side
+// leaves a lane reset only after the write side has been seen entering and
+// leaving it.
 module lane_rx #(
   parameter int EB_DEPTH = 16
 ) (
@@ -28,6 +29,12 @@ module lane_rx #(
   localparam logic [POINTER_BITS-1:0] LAST_INDEX = POINTER_BITS'(EB_DEPTH - 1);
 
   typedef logic [POINTER_BITS-1:0] pointer_t;
+  typedef logic [POINTER_BITS:0]   code_t;
+
+  // A full buffer's write pointer is a lap ahead of the read pointer, so the
+  // two differ in the lap bit and in the top bit of the index code, which
+  // the second lap flips
+  localparam code_t FULL_FLIP = code_t'(3) << (POINTER_BITS - 1);
 
   // Reflected code of the next power of two, trimmed at both ends
   function automatic pointer_t to_gray(input pointer_t index);
@@ -36,6 +43,13 @@ module lane_rx #(
     return shifted ^ (shifted >> 1);
   endfunction
 
+  // Lap bit over the index code. The code of the last index differs from that
+  // of the first only in its top bit, so flipping that bit on the second lap
+  // makes each lap change only the lap bit.
+  function automatic code_t to_code(input pointer_t index, input logic lap);
+    return {lap, to_gray(index) ^ (pointer_t'(lap) << (POINTER_BITS - 1))};
+  endfunction
+
   function automatic pointer_t next_index(input pointer_t index);
     pointer_t result;
     if (index == LAST_INDEX) begin
@@ -46,6 +60,10 @@ module lane_rx #(
     return result;
   endfunction
 
+  function automatic code_t next_code(input pointer_t index, input code_t code);
+    return to_code(next_index(index), code[POINTER_BITS] ^ (index == LAST_INDEX));
+  endfunction
+
   // Core side: reset request
   logic [4:0] hold_count;
   logic       request_held;
@@ -108,9 +126,9 @@ module lane_rx #(
   logic          bad_once;
   logic          lock;
   pointer_t      write_index;
-  pointer_t      write_gray;
-  pointer_t      read_gray;
-  pointer_t      read_gray_sync;
+  code_t         write_gray;
+  code_t         read_gray;
+  code_t         read_gray_sync;
   logic          write_armed;
 
   bit_sync u_reset_sync (
@@ -125,7 +143,7 @@ module lane_rx #(
     .q  (write_reset_seen)
   );
 
-  bit_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
+  bit_sync #(.WIDTH(POINTER_BITS + 1)) u_read_pointer_sync (
     .clk(write_clk),
     .d  (read_gray),
     .q  (read_gray_sync)
@@ -199,7 +217,7 @@ module lane_rx #(
   logic     write_word;
   logic     write_armed_next;
 
-  assign buffer_full = (to_gray(next_index(write_index)) == read_gray_sync);
+  assign buffer_full = ((write_gray ^ FULL_FLIP) == read_gray_sync);
   assign write_word = lock_next && !buffer_full;
 
   // The entry at write_index is clocked whenever a write may come, and a
@@ -215,7 +233,7 @@ module lane_rx #(
       bad_once <= 1'b0;
       lock <= 1'b0;
       write_index <= '0;
-      write_gray <= to_gray('0);
+      write_gray <= to_code('0, 1'b0);
       write_armed <= 1'b0;
     end else begin
       if (frame_in) begin
@@ -231,7 +249,7 @@ module lane_rx #(
       write_armed <= write_armed_next;
       if (write_word) begin
         write_index <= next_index(write_index);
-        write_gray <= to_gray(next_index(write_index));
+        write_gray <= next_code(write_index, write_gray);
       end
     end
   end
@@ -257,8 +275,10 @@ module lane_rx #(
   logic [GROUPS-1:0] group_enable;
   logic [GROUPS-1:0] group_clk;
 
+  // In a full buffer the entry at write_index holds the oldest word, so no
+  // group gate opens while the buffer is full.
   for (genvar g = 0; g < GROUPS; g++) begin : g_group
-    assign group_enable[g] = write_armed && (write_index[POINTER_BITS-1:GROUP_BITS] == (POINTER_BITS - GROUP_BITS)'(g));
+    assign group_enable[g] = write_armed && !buffer_full && (write_index[POINTER_BITS-1:GROUP_BITS] == (POINTER_BITS - GROUP_BITS)'(g));
 
     clock_gate u_gate (
       .clk        (write_clk),
@@ -311,10 +331,10 @@ module lane_rx #(
   // Read side
 
   pointer_t read_index;
-  pointer_t write_gray_sync;
+  code_t    write_gray_sync;
   logic     lock_sync;
 
-  bit_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
+  bit_sync #(.WIDTH(POINTER_BITS + 1)) u_write_pointer_sync (
     .clk(clk),
     .d  (write_gray),
     .q  (write_gray_sync)
@@ -328,7 +348,7 @@ module lane_rx #(
 
   // Read pointer, clocked only on a pop or in reset
   pointer_t read_index_next;
-  pointer_t read_gray_next;
+  code_t    read_gray_next;
   logic     pointer_enable;
   logic     pointer_clk;
 
@@ -337,10 +357,10 @@ module lane_rx #(
     read_gray_next = read_gray;
     if (in_reset) begin
       read_index_next = '0;
-      read_gray_next = to_gray('0);
+      read_gray_next = to_code('0, 1'b0);
     end else if (pop) begin
       read_index_next = next_index(read_index);
-      read_gray_next = to_gray(next_index(read_index));
+      read_gray_next = next_code(read_index, read_gray);
     end
   end
 
diff --git a/tb/README.rst b/tb/README.rst
index 2110eeb..27a157c 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -515,6 +515,27 @@ unchanged. The data bits of idle payload words are free. At every depth some
 idle payload word is read from an entry whose last word was a header, which is
 where an unwritten flag would show an old header.
 
+The pointer table holds 2 x ``EB_DEPTH`` codes, the index codes under a lap
+bit and, on the second lap, with their top bit flipped. Every step of it,
+both laps' ends included, must change one bit, and each code must differ from
+the one a lap ahead in exactly the lap bit and the top bit. Every value that a
+pointer or its synchronized copy takes must be in the table.
+
+Two runs read the lane as the deskew does. The release of each frame comes in
+the first cycle R that starts 6 core cycles after the latest lane's input
+register took its header, and word k leaves in cycle R + ceil(3.75 k). In the
+first run this lane is the latest one, and every word must be in the buffer
+at its slot. In the second it leads the latest lane by ``EB_DEPTH`` - 4 words,
+and no word may be dropped. Each run lasts 180 frames, over which the lane's
+phase slides through a whole core period. The bench also counts the words as
+the write side sees them, with each pop delayed by a core edge and two lane
+edges, and that count must stay within ``EB_DEPTH``. It reaches exactly
+``EB_DEPTH`` at every depth, so a lead of one word more drops words.
+
+For the full buffer test the reader stalls until one word more than the
+buffer holds has been offered. The words read afterwards must be the first
+``EB_DEPTH`` intact and then a single gap.
+
 Reset tests
 ~~~~~~~~~~~
 
@@ -542,7 +563,10 @@ Target                     Time       Its fault target fails on
 ``test-lane-rx``           100 s      a two-bit pointer step; flags of idle payload words left
                                       unwritten (an old header at the relock, and after
                                       power-up in four states); data gates open at every write
-                                      (501 errors of the bound check)
+                                      (501 errors of the bound check); entry gates open in a
+                                      full buffer; a full compare on the lap bit alone; the
+                                      pointers of release 1.2 without the lap bit (words
+                                      dropped at ``EB_DEPTH`` - 4, ``EB_DEPTH`` - 1 words held)
 ``reset-x``                2 s        ``cfg_rsp_valid`` out of reset; clears skipped by the
                                       first readouts after ``rst`` (56 unknown rows); the
                                       first two readouts marked valid; every flag gate
diff --git a/tests/lane_rx/lane_rx_tb.sv b/tests/lane_rx/lane_rx_tb.sv
index 6e98c52..4516e1e 100644
--- a/tests/lane_rx/lane_rx_tb.sv
+++ b/tests/lane_rx/lane_rx_tb.sv
@@ -8,8 +8,10 @@ module lane_rx_tb;
 
   localparam int POINTER_BITS = $clog2(EB_DEPTH);
   localparam int CODE_OFFSET = ((1 << POINTER_BITS) - EB_DEPTH) / 2;
+  localparam int CODES = 2 * EB_DEPTH;
   localparam int RESET_CYCLES = 16;
-  localparam int SKEW_WORDS = EB_DEPTH - 5;
+  localparam int SKEW_WORDS = EB_DEPTH - 4;
+  localparam int RELEASE_MARGIN = 6;
   localparam int WORDS_PER_FRAME = 8;
   localparam realtime CORE_PERIOD = 831.6;
 
@@ -17,6 +19,7 @@ module lane_rx_tb;
   // slides through a whole core period every 170 frames and the crossings
   // see every alignment.
   localparam realtime LANE_PERIOD = 3119.1;
+  localparam int RELEASE_FRAMES = 180;
 
   // Scenarios
   typedef enum int {
@@ -27,6 +30,7 @@ module lane_rx_tb;
     T_IDLE_RELOCK,
     T_STREAM,
     T_IDLE,
+    T_RELEASE_MARGIN,
     T_SKEW,
     T_FULL,
     T_SINGLE_BAD,
@@ -47,7 +51,8 @@ module lane_rx_tb;
     "idle relock at a new entry phase",
     "stream across the wrap",
     "idle and other frame kinds",
-    "skew near the limit",
+    "latest lane at the release margin",
+    "skew at the limit",
     "full buffer",
     "single bad frame",
     "lock loss and relock",
@@ -173,6 +178,7 @@ module lane_rx_tb;
   // the lock as the specification gives them. It takes the write side's
   // reset from the device, since the time of that crossing is free.
   logic [32:0] model_input;
+  realtime     model_input_time;
   int          model_gap;
   bit          model_framed;
   int          model_good;
@@ -187,8 +193,35 @@ module lane_rx_tb;
   int          lock_goods = 0;
 
   // Bit 33 of an expected word marks data bits that are free: words 1 to 7
-  // of a frame that is not data keep only their frame flag.
+  // of a frame that is not data keep only their frame flag. Each word also
+  // keeps the time at which the input register took it.
   logic [33:0] expected [$];
+  realtime     expected_time [$];
+
+  task automatic expected_clear();
+    expected.delete();
+    expected_time.delete();
+  endtask
+
+  task automatic expected_pop();
+    void'(expected.pop_front());
+    void'(expected_time.pop_front());
+  endtask
+
+  // The write side's view of the buffer. Pops are counted where the reader
+  // decides them and pass one core edge and then two lane edges, as the
+  // read pointer does through its synchronizer, so the write side still
+  // counts a word that the reader has taken until the pop shows there.
+  longint pops_decided = 0;
+  longint pops_taken = 0;
+  longint pops_stage = 0;
+  longint pops_seen = 0;
+  int     view_occupancy = 0;
+  int     max_view_occupancy = 0;
+
+  always @(posedge core_clk) begin
+    pops_taken = pops_decided;
+  end
 
   always @(posedge lane_clk) begin
     bit          flag;
@@ -208,7 +241,7 @@ module lane_rx_tb;
         model_lock_time = $realtime;
       end
       good_run = 0;
-      expected.delete();
+      expected_clear();
     end else if (!$isunknown(model_input)) begin
       flag = model_input[32];
       good = model_framed && flag && (model_gap == WORDS_PER_FRAME - 1);
@@ -246,6 +279,11 @@ module lane_rx_tb;
 
       if (model_lock) begin
         expected.push_back({!flag && !model_data_frame, model_input});
+        expected_time.push_back(model_input_time);
+        view_occupancy = expected.size() + int'(pops_decided - pops_seen);
+        if (view_occupancy > max_view_occupancy) begin
+          max_view_occupancy = view_occupancy;
+        end
       end
 
       if (flag) begin
@@ -257,16 +295,24 @@ module lane_rx_tb;
       end
     end
     model_input = {lane_frame, lane_data};
+    model_input_time = $realtime;
+    pops_seen = pops_stage;
+    pops_stage = pops_taken;
   end
 
   // Pointer codes: the reflected code of the next power of two, trimmed by
-  // the same number of states at both ends
-  logic [POINTER_BITS-1:0] code_table [EB_DEPTH];
+  // the same number of states at both ends, under a lap bit. The second lap
+  // takes the same codes with their top bit flipped.
+  typedef logic [POINTER_BITS:0] code_t;
+
+  localparam code_t FULL_FLIP = code_t'(3) << (POINTER_BITS - 1);
+
+  code_t code_table [CODES];
 
-  function automatic int code_index(input logic [POINTER_BITS-1:0] code);
+  function automatic int code_index(input code_t code);
     int index;
     index = -1;
-    for (int i = 0; i < EB_DEPTH; i++) begin
+    for (int i = 0; i < CODES; i++) begin
       if (code_table[i] === code) begin
         index = i;
       end
@@ -275,15 +321,22 @@ module lane_rx_tb;
   endfunction
 
   initial begin
-    int unsigned value;
-    for (int i = 0; i < EB_DEPTH; i++) begin
-      value = i + CODE_OFFSET;
-      code_table[i] = POINTER_BITS'(value ^ (value >> 1));
+    int unsigned             value;
+    bit                      lap;
+    logic [POINTER_BITS-1:0] index_code;
+    for (int i = 0; i < CODES; i++) begin
+      lap = (i >= EB_DEPTH);
+      value = (i % EB_DEPTH) + CODE_OFFSET;
+      index_code = POINTER_BITS'(value ^ (value >> 1));
+      if (lap) begin
+        index_code[POINTER_BITS-1] = !index_code[POINTER_BITS-1];
+      end
+      code_table[i] = {lap, index_code};
     end
     ran[T_CODE_TABLE] = 1'b1;
-    for (int i = 0; i < EB_DEPTH; i++) begin
-      if ($countones(code_table[i] ^ code_table[(i + 1) % EB_DEPTH]) != 1) begin
-        fail(T_CODE_TABLE, $sformatf("codes %0d and %0d differ in more than one bit", i, (i + 1) % EB_DEPTH));
+    for (int i = 0; i < CODES; i++) begin
+      if ($countones(code_table[i] ^ code_table[(i + 1) % CODES]) != 1) begin
+        fail(T_CODE_TABLE, $sformatf("codes %0d and %0d differ in more than one bit", i, (i + 1) % CODES));
       end
       for (int j = 0; j < i; j++) begin
         if (code_table[i] == code_table[j]) begin
@@ -291,6 +344,13 @@ module lane_rx_tb;
         end
       end
     end
+
+    // A write pointer one lap ahead, which marks a full buffer
+    for (int i = 0; i < EB_DEPTH; i++) begin
+      if ((code_table[i] ^ code_table[i + EB_DEPTH]) != FULL_FLIP) begin
+        fail(T_CODE_TABLE, $sformatf("codes %0d and %0d differ in %b", i, i + EB_DEPTH, code_table[i] ^ code_table[i + EB_DEPTH]));
+      end
+    end
   end
 
   // Pointer steps, checked on every edge of each pointer's own clock. A
@@ -304,11 +364,11 @@ module lane_rx_tb;
   int read_steps = 0;
 
   task automatic check_step(
-    input string                   bus,
-    input logic [POINTER_BITS-1:0] old_code,
-    input logic [POINTER_BITS-1:0] new_code,
-    inout int                      steps,
-    inout int                      wraps
+    input string bus,
+    input code_t old_code,
+    input code_t new_code,
+    inout int    steps,
+    inout int    wraps
   );
     int old_index;
     int new_index;
@@ -321,23 +381,23 @@ module lane_rx_tb;
       end
       old_index = code_index(old_code);
       new_index = code_index(new_code);
-      if ((old_index < 0) || (new_index != (old_index + 1) % EB_DEPTH)) begin
+      if ((old_index < 0) || (new_index != (old_index + 1) % CODES)) begin
         fail(T_POINTER_CODES, $sformatf("%s stepped %b to %b, off the code", bus, old_code, new_code));
-      end else if (new_index == 0) begin
+      end else if (new_index % EB_DEPTH == 0) begin
         wraps++;
       end
     end
   endtask
 
-  logic [POINTER_BITS-1:0] write_code;
-  logic [POINTER_BITS-1:0] read_code;
-  bit                      write_checked = 1'b0;
-  bit                      read_checked = 1'b0;
-  bit                      write_reset_edge;
-  bit                      read_reset_edge;
-  int                      synced_codes = 0;
+  code_t write_code;
+  code_t read_code;
+  bit    write_checked = 1'b0;
+  bit    read_checked = 1'b0;
+  bit    write_reset_edge;
+  bit    read_reset_edge;
+  int    synced_codes = 0;
 
-  task automatic check_code(input string bus, input logic [POINTER_BITS-1:0] code);
+  task automatic check_code(input string bus, input code_t code);
     if (!$isunknown(code)) begin
       synced_codes++;
       if (code_index(code) < 0) begin
@@ -349,20 +409,20 @@ module lane_rx_tb;
   // Each side is checked from its first reset on
   always @(posedge lane_clk) begin
     if (write_checked && !write_reset_edge) begin
-      check_step("write pointer", write_code, dut.write_gray, write_steps, write_wraps);
-      check_code("read pointer at the write side", dut.read_gray_sync);
+      check_step("write pointer", write_code, code_t'(dut.write_gray), write_steps, write_wraps);
+      check_code("read pointer at the write side", code_t'(dut.read_gray_sync));
     end
-    write_code = dut.write_gray;
+    write_code = code_t'(dut.write_gray);
     write_reset_edge = (dut.write_reset !== 1'b0);
     write_checked = write_checked || (dut.write_reset === 1'b1);
   end
 
   always @(posedge core_clk) begin
     if (read_checked && !read_reset_edge) begin
-      check_step("read pointer", read_code, dut.read_gray, read_steps, read_wraps);
-      check_code("write pointer at the read side", dut.write_gray_sync);
+      check_step("read pointer", read_code, code_t'(dut.read_gray), read_steps, read_wraps);
+      check_code("write pointer at the read side", code_t'(dut.write_gray_sync));
     end
-    read_code = dut.read_gray;
+    read_code = code_t'(dut.read_gray);
     read_reset_edge = (dut.in_reset !== 1'b0);
     read_checked = read_checked || (dut.in_reset === 1'b1);
   end
@@ -374,22 +434,40 @@ module lane_rx_tb;
     READ_TO_HEADER,
     READ_FREE,
     READ_RANDOM,
-    READ_SCHEDULE
+    READ_RELEASE
   } read_mode_t;
 
   read_mode_t read_mode = READ_STALL;
-  int         schedule_cycle = 0;
   int         late_words = 0;
   int         words_read = 0;
-  int         max_occupancy = 0;
   int         gaps_allowed = 0;
   int         gaps_seen = 0;
   int         words_before_gap = 0;
+  int         words_dropped = 0;
   longint     core_cycle = 0;
 
-  function automatic bit schedule_slot(input int cycle);
-    return (cycle == 0) || (cycle == 4) || (cycle == 8) || (cycle == 12) || (cycle == 15) || (cycle == 19) ||
-           (cycle == 23) || (cycle == 27);
+  // Releases as the deskew makes them. The latest lane's header may be taken
+  // RELEASE_MARGIN core cycles after its input register took it, and this
+  // lane leads that lane by release_lead words, so its header is released
+  // in the first cycle that starts at least that long after this lane's
+  // input register took it. Word k then leaves in cycle R + ceil(3.75 k). Before
+  // the first release, and after a frame that went wrong, the reader drops
+  // words until it finds a header whose release is still ahead, as Align
+  // does.
+  int release_lead = 0;
+  int release_cycle = -1;
+  int releases = 0;
+  bit aligning = 1'b1;
+
+  function automatic int slot_word(input int cycle);
+    int word;
+    word = -1;
+    for (int k = 0; k < WORDS_PER_FRAME; k++) begin
+      if (cycle == (15 * k + 3) / 4) begin
+        word = k;
+      end
+    end
+    return word;
   endfunction
 
   function automatic bit word_fits(input logic [32:0] word, input logic [33:0] due);
@@ -416,24 +494,29 @@ module lane_rx_tb;
       if (!expected[0][32] && expected[0][33] && header_entry[read_entry]) begin
         payload_over_header++;
       end
-      void'(expected.pop_front());
+      expected_pop();
       if (gaps_seen == 0) begin
         words_before_gap++;
       end
     end else begin
+      // A dropped word shows as a later word of exact data. Only the full
+      // buffer test allows that.
       position = -1;
-      if (gaps_allowed > 0) begin
-        for (int i = 1; i < expected.size(); i++) begin
-          if ((position < 0) && word_fits(word, expected[i])) begin
-            position = i;
-          end
+      for (int i = 1; i < expected.size(); i++) begin
+        if ((position < 0) && word_fits(word, expected[i]) && ((gaps_allowed > 0) || !expected[i][33])) begin
+          position = i;
         end
       end
       if (position > 0) begin
-        gaps_allowed--;
-        gaps_seen++;
+        words_dropped += position;
+        if (gaps_allowed > 0) begin
+          gaps_allowed--;
+          gaps_seen++;
+        end else begin
+          fail(current, $sformatf("entry %0d: %0d words dropped ahead of %h", read_entry, position, word));
+        end
         for (int i = 0; i <= position; i++) begin
-          void'(expected.pop_front());
+          expected_pop();
         end
       end else begin
         if (expected[0][32] === 1'b1) begin
@@ -443,7 +526,7 @@ module lane_rx_tb;
         end else begin
           fail(current, $sformatf("entry %0d: read %h where %h was due", read_entry, word, expected[0][32:0]));
         end
-        void'(expected.pop_front());
+        expected_pop();
       end
     end
     header_entry[read_entry] = (word[32] === 1'b1);
@@ -451,16 +534,15 @@ module lane_rx_tb;
   endtask
 
   always @(negedge core_clk) begin
-    bit take;
+    bit      take;
+    realtime release_time;
+    realtime cycle_start;
 
     core_cycle++;
     if (in_reset === 1'b1) begin
-      expected.delete();
+      expected_clear();
       read_entry = 0;
     end
-    if (expected.size() > max_occupancy) begin
-      max_occupancy = expected.size();
-    end
 
     take = 1'b0;
     case (read_mode)
@@ -473,16 +555,39 @@ module lane_rx_tb;
       READ_RANDOM: begin
         take = (head_valid === 1'b1) && ($urandom_range(3) != 0);
       end
-      READ_SCHEDULE: begin
-        if (schedule_slot(schedule_cycle)) begin
-          if (head_valid === 1'b1) begin
-            take = 1'b1;
-          end else begin
-            late_words++;
-            fail(current, "a scheduled word was not in the buffer");
+      READ_RELEASE: begin
+        if (release_cycle < 0) begin
+          if ((expected.size() > 0) && (expected[0][32] === 1'b1)) begin
+            release_time = expected_time[0] + release_lead * LANE_PERIOD + RELEASE_MARGIN * CORE_PERIOD;
+            cycle_start = $realtime - CORE_PERIOD / 2;
+            if (aligning && (cycle_start >= release_time + CORE_PERIOD)) begin
+              take = (head_valid === 1'b1);
+            end else if (cycle_start >= release_time) begin
+              release_cycle = 0;
+              aligning = 1'b0;
+            end
+          end else if (expected.size() > 0) begin
+            if (!aligning) begin
+              fail(current, $sformatf("entry %0d: no header at the head after %0d releases", read_entry, releases));
+            end
+            aligning = 1'b1;
+            take = (head_valid === 1'b1);
+          end
+        end
+        if (release_cycle >= 0) begin
+          if (slot_word(release_cycle) >= 0) begin
+            if (head_valid === 1'b1) begin
+              take = 1'b1;
+            end else begin
+              late_words++;
+              fail(current, $sformatf("word %0d was not in the buffer at R+%0d", slot_word(release_cycle), release_cycle));
+            end
+          end
+          if (release_cycle == 0) begin
+            releases++;
           end
+          release_cycle = (release_cycle == (15 * (WORDS_PER_FRAME - 1) + 3) / 4) ? -1 : release_cycle + 1;
         end
-        schedule_cycle = (schedule_cycle + 1) % 30;
       end
       default: begin
         take = 1'b0;
@@ -495,6 +600,7 @@ module lane_rx_tb;
     if (take) begin
       check_word(head_word);
       words_read++;
+      pops_decided++;
     end
     pop <= take;
   end
@@ -587,6 +693,28 @@ module lane_rx_tb;
     wait_core(40);
   endtask
 
+  task automatic run_releases(input int lead);
+    int drops_at_start;
+    drops_at_start = words_dropped;
+    release_lead = lead;
+    release_cycle = -1;
+    releases = 0;
+    aligning = 1'b1;
+    late_words = 0;
+    max_view_occupancy = 0;
+    read_mode = READ_RELEASE;
+    wait_frames(RELEASE_FRAMES);
+    drain();
+    $display("%s: lead of %0d words, %0d releases, at most %0d words as the write side sees them, %0d late, %0d dropped",
+             test_name[current], lead, releases, max_view_occupancy, late_words, words_dropped - drops_at_start);
+    if (releases < RELEASE_FRAMES - 2) begin
+      fail(current, $sformatf("only %0d releases in %0d frames", releases, RELEASE_FRAMES));
+    end
+    if (max_view_occupancy > EB_DEPTH) begin
+      fail(current, "the write side counts more words than the buffer holds");
+    end
+  endtask
+
   task automatic start(input test_t test);
     current = test;
     ran[test] = 1'b1;
@@ -684,39 +812,37 @@ module lane_rx_tb;
       fail(T_IDLE, "too few words read");
     end
 
-    // The reader lags the lane by the specified limit of skew and then reads
-    // on the release schedule, one frame every 30 cycles, from a header
+    // The latest lane, released as early as the margin allows, must have
+    // every word in the buffer at its slot
+    start(T_RELEASE_MARGIN);
+    run_releases(0);
+
+    // The earliest lane leads it by SKEW_WORDS words. Its write side sees
+    // the buffer fullest just before a release's pop shows there, and no
+    // word may be dropped.
     start(T_SKEW);
-    read_mode = READ_TO_HEADER;
-    @(negedge core_clk);
-    while (!((expected.size() > SKEW_WORDS) && (head_valid === 1'b1) && (head_word[32] === 1'b1))) begin
-      @(negedge core_clk);
-    end
-    schedule_cycle = 0;
-    read_mode = READ_SCHEDULE;
-    max_occupancy = 0;
-    wait_frames(64);
-    drain();
-    $display("skew: %0d words of skew, at most %0d words in the buffer, %0d late", SKEW_WORDS, max_occupancy, late_words);
-    if (max_occupancy > EB_DEPTH - 1) begin
-      fail(T_SKEW, "more words in flight than the buffer holds");
-    end
+    run_releases(SKEW_WORDS);
 
-    // A full buffer drops the words that meet it and keeps the rest intact
+    // A full buffer holds EB_DEPTH words and drops one more. The reader
+    // stalls until that word has been offered.
     start(T_FULL);
     read_mode = READ_STALL;
     gaps_allowed = 1;
     gaps_seen = 0;
     wait_core(20);
     words_before_gap = 0;
-    wait_frames(3 * EB_DEPTH / WORDS_PER_FRAME + 2);
+    words_at_start = words_dropped;
+    while (expected.size() <= EB_DEPTH) begin
+      @(negedge core_clk);
+    end
     read_mode = READ_FREE;
     wait_frames(4);
+    $display("full buffer: %0d words before the gap, %0d dropped", words_before_gap, words_dropped - words_at_start);
     if (gaps_seen != 1) begin
       fail(T_FULL, $sformatf("%0d gaps in the words read after the stall", gaps_seen));
     end
-    if (words_before_gap != EB_DEPTH - 1) begin
-      fail(T_FULL, $sformatf("%0d words before the gap, where the buffer holds %0d", words_before_gap, EB_DEPTH - 1));
+    if (words_before_gap != EB_DEPTH) begin
+      fail(T_FULL, $sformatf("%0d words before the gap, where the buffer holds %0d", words_before_gap, EB_DEPTH));
     end
     gaps_allowed = 0;
 
