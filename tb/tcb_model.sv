// Transaction-level reference model of Bassoon-TCB
package tcb_model_pkg;

  // Sizes and formats
  localparam int LANES = 32;
  localparam int PARTITIONS = 8;
  localparam int ENTRIES = 64;
  localparam int BANKS = 16;
  localparam int ROWS = 28;
  localparam int CELLS = 9;
  localparam int ID_VALUE = 32'h5443_4201;
  localparam int BX_LAST_RESET = 3563;

  // Schedule, in core cycles from R
  localparam int RELEASE_LATENCY = 6;
  localparam int HIST_FIRST = 49;
  localparam int STROBE_SPACING = 30;
  localparam int HOLD_STROBES = 3;
  localparam int RUN_TIMEOUT = 32;

  // Bounds that the spec leaves open, kept wide on purpose
  localparam int HUB_LATENCY = 8;
  localparam int RESET_LATENCY = 8;
  localparam int LANE_EXIT = 48;
  localparam int EVALUATE_AT = 32;
  localparam int OPEN_END = 32'h3fff_ffff;
  localparam int OPEN_BIN = -2;

  // Margin the stimulus must keep, in core cycles. A lane word reaches the buffer at the rx
  // edge after the one that sampled it, and counts as present at a read cycle when it was
  // written at least ARRIVAL_MARGIN cycles before; the synchronizers and the deskew need
  // about 2, which is about 6 after the sampling edge.
  localparam real ARRIVAL_MARGIN = 2.5;

  typedef enum int {LANE_RESET, LANE_ALIGN, LANE_RUN, LANE_EITHER} lane_state_e;
  typedef enum int {CHECK_EXACT, CHECK_IDENTITY} check_mode_e;

  // Cycle at which word k of a frame is taken
  function automatic int word_cycle(input int k);
    return (15 * k + 3) / 4;
  endfunction

  function automatic int decode_energy(input int exponent, input int mantissa, input int gain);
    longint linear;
    longint scaled;
    if (exponent == 0) linear = mantissa;
    else linear = longint'(8 + mantissa) << (exponent - 1);
    scaled = (linear * gain) >> 8;
    if (scaled > 32767) scaled = 32767;
    return int'(scaled);
  endfunction

  // Partition of hop h along the ring 0, 1, 2, 3, 7, 6, 5, 4
  function automatic int partition_of_hop(input int hop);
    int ring[8] = '{0, 1, 2, 3, 7, 6, 5, 4};
    return ring[hop - 1];
  endfunction

  function automatic int hop_of_partition(input int partition);
    int hops[8] = '{1, 2, 3, 4, 8, 7, 6, 5};
    return hops[partition];
  endfunction

  typedef struct {
    real arrival;
    logic [31:0] data;
    bit flag;
    int period;
    int word;
  } lane_word_t;

  // A counter event whose exact cycle is only known to lie in [early, late]
  typedef struct {
    int early;
    int late;
    int amount;
    bit maybe;
  } count_event_t;

  // A register value that changed somewhere in [early, late]
  typedef struct {
    int early;
    int late;
    int value;
  } value_event_t;

  // One table or gain value with the change that may still be in flight
  typedef struct {
    int value;
    int previous;
    int settle_early;
    int settle_late;
    bit loaded;
    bit previous_loaded;
  } entry_t;

  // A cell whose bin or energy depends on when a table write landed
  typedef struct {
    int bin_old;
    int energy_old;
    int bin_new;
    int energy_new;
  } choice_t;

  // A cell on its way through its conversion pipe and crossbar queue
  class stream_cell;
    int lane;
    int number;
    int bin;
    int energy;
    int load;
    int pipe_slot;
    int arrival;
    int granted;
    string fate;
  endclass

  class bx_record;
    int strobe;
    int release_cycle;
    int period;
    int bx;
    bit valid;
    bit evaluated;
    bit cancelled;
    check_mode_e mode;
    longint sums[ROWS * BANKS];
    int offered_bin[ROWS * BANKS];
    int offered_bank[BANKS];
    int offered_cells;
    choice_t choices[$];
    logic [15:0] seen[ROWS * BANKS];
    int rows_seen;
    int last_row_cycle;
    bit checked;
    bit matched;
    int binned_cells;

    // What the crossbar model predicts
    stream_cell pipe_cells[LANES / 2][$];
    stream_cell stream_cells[$];
    longint predicted_sums[ROWS * BANKS];
    int predicted_bank[BANKS];

    function new();
      foreach (sums[i]) sums[i] = 0;
      foreach (offered_bin[i]) offered_bin[i] = 0;
      foreach (offered_bank[i]) offered_bank[i] = 0;
      foreach (predicted_sums[i]) predicted_sums[i] = 0;
      foreach (predicted_bank[i]) predicted_bank[i] = 0;
      offered_cells = 0;
      rows_seen = 0;
      checked = 0;
      matched = 0;
      evaluated = 0;
      cancelled = 0;
      mode = CHECK_EXACT;
    endfunction
  endclass

  // Conversion pipes and crossbar, cycle by cycle, from the cells that the lanes deliver. A
  // pipe loads the cells of a word into four fixed slots (cells A and B of its even lane,
  // then of its odd lane) in the cycle after the word is taken, and picks the lowest one in
  // every cycle. The queues and banks then follow the specification's crossbar rules.
  class crossbar_model;
    localparam int STREAMS = LANES / 2;
    localparam int SLOTS = 8;
    localparam int PIPE_SLOTS = 4;
    localparam int PIPE_LATENCY = 5;
    localparam int ACCEPT_LAST = 41;
    localparam int GRANT_FIRST = 12;
    localparam int GRANT_LAST = 41;
    localparam int FLUSH_FIRST = 43;

    stream_cell arriving[STREAMS][$];
    stream_cell slots[STREAMS][SLOTS];
    bx_record slot_record[STREAMS][SLOTS];
    bx_record arriving_record[STREAMS][$];
    int picked_at[STREAMS][SLOTS];
    int pointer[BANKS];
    bx_record windows[$];
    int stepped;
    string problems[$];

    function new();
      reset(0);
    endfunction

    function void reset(input int cycle);
      foreach (arriving[q]) begin
        arriving[q].delete();
        arriving_record[q].delete();
      end
      foreach (slots[q, s]) begin
        slots[q][s] = null;
        slot_record[q][s] = null;
        picked_at[q][s] = -1000000;
      end
      foreach (pointer[b]) pointer[b] = 0;
      windows.delete();
      stepped = cycle;
    endfunction

    function void add_window(bx_record record);
      windows.push_back(record);
    endfunction

    // Cells of a released BX through the pipes: each slot picked at cycle t shows on the
    // stream at t + 5, and a cell masked by its row takes its pick but never shows
    function void convert(bx_record record);
      for (int stream = 0; stream < STREAMS; stream++) begin
        stream_cell waiting[PIPE_SLOTS];
        int first;
        int loaded;
        int held;
        if (record.pipe_cells[stream].size() == 0) continue;
        foreach (waiting[s]) waiting[s] = null;
        first = record.pipe_cells[stream][0].load;
        foreach (record.pipe_cells[stream][i]) if (record.pipe_cells[stream][i].load < first)
          first = record.pipe_cells[stream][i].load;
        loaded = 0;
        held = 0;
        for (int t = first; loaded < record.pipe_cells[stream].size() || held > 0; t++) begin
          for (int s = 0; s < PIPE_SLOTS; s++) begin
            if (waiting[s] != null) begin
              waiting[s].arrival = t + PIPE_LATENCY;
              if (waiting[s].bin >= 0) begin
                arriving[stream].push_back(waiting[s]);
                arriving_record[stream].push_back(record);
                record.stream_cells.push_back(waiting[s]);
              end
              waiting[s] = null;
              held--;
              break;
            end
          end
          foreach (record.pipe_cells[stream][i]) begin
            stream_cell queued;
            queued = record.pipe_cells[stream][i];
            if (queued.load != t) continue;
            if (waiting[queued.pipe_slot] != null)
              problems.push_back($sformatf("lane %0d cell %0d of BX %0d loads a pipe slot that still holds a cell",
                                           queued.lane, queued.number, record.bx));
            else held++;
            waiting[queued.pipe_slot] = queued;
            loaded++;
          end
        end
      end
    endfunction

    function void drop(bx_record record, stream_cell queued, input int cycle, input string reason);
      queued.fate = $sformatf("dropped at R+%0d, %s", cycle - record.release_cycle, reason);
    endfunction

    // One core cycle. The arrival of cycle c lands in the lowest free slot at the end of c,
    // so banks first see it in c + 1. A slot picked in c is popped in c + 1, still shown in
    // that cycle but not to be picked again, and is free for the arrival of c + 2.
    function void step(input int c);
      bx_record window;
      stream_cell written[STREAMS];
      bx_record written_record[STREAMS];
      int written_slot[STREAMS];
      int flushed[STREAMS];
      int shown[STREAMS][2];

      window = null;
      while (windows.size() > 0 && windows[0].release_cycle + FLUSH_FIRST + 2 * SLOTS < c) void'(windows.pop_front());
      foreach (windows[i]) begin
        if (c >= windows[i].release_cycle + GRANT_FIRST && c <= windows[i].release_cycle + GRANT_LAST)
          window = windows[i];
      end

      // Arrival, flush and shown slots of every queue
      for (int q = 0; q < STREAMS; q++) begin
        int free_slot;
        bit refused;
        int count;
        free_slot = -1;
        for (int s = SLOTS - 1; s >= 0; s--) if (slots[q][s] == null) free_slot = s;
        written[q] = null;
        flushed[q] = -1;
        refused = 0;
        if (arriving[q].size() > 0 && arriving[q][0].arrival < c)
          problems.push_back($sformatf("stream %0d: a cell due at cycle %0d reached the model at %0d",
                                       q, arriving[q][0].arrival, c));
        while (arriving[q].size() > 0 && arriving[q][0].arrival <= c) begin
          stream_cell queued;
          bx_record record;
          queued = arriving[q].pop_front();
          record = arriving_record[q].pop_front();
          if (c > record.release_cycle + ACCEPT_LAST) begin
            drop(record, queued, c, "after its window");
            refused = 1;
          end else if (free_slot < 0) begin
            drop(record, queued, c, "at a full queue");
            refused = 1;
          end else begin
            written[q] = queued;
            written_record[q] = record;
            written_slot[q] = free_slot;
          end
        end

        // A refused arrival holds the flush back for a cycle
        if (!refused) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (slots[q][s] != null && c >= slot_record[q][s].release_cycle + FLUSH_FIRST) begin
              flushed[q] = s;
              drop(slot_record[q][s], slots[q][s], c, "still queued at the close");
              break;
            end
          end
        end

        count = 0;
        shown[q][0] = -1;
        shown[q][1] = -1;
        for (int s = 0; s < SLOTS && count < 2; s++) begin
          if (slots[q][s] != null) begin
            shown[q][count] = s;
            count++;
          end
        end
      end

      // Round robin over the queues from the one after the last granted, the lower slot first
      if (window != null) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          int chosen_queue;
          int chosen_slot;
          chosen_queue = -1;
          for (int offset = 0; offset < STREAMS && chosen_queue < 0; offset++) begin
            int q;
            q = (pointer[bank] + offset) % STREAMS;
            for (int position = 0; position < 2 && chosen_queue < 0; position++) begin
              int s;
              s = shown[q][position];
              if (s < 0) continue;
              if (slot_record[q][s] != window || slots[q][s].bin % BANKS != bank || picked_at[q][s] == c - 1) continue;
              chosen_queue = q;
              chosen_slot = s;
            end
          end
          if (chosen_queue >= 0) begin
            stream_cell queued;
            queued = slots[chosen_queue][chosen_slot];
            pointer[bank] = (chosen_queue + 1) % STREAMS;
            picked_at[chosen_queue][chosen_slot] = c;
            queued.granted = c;
            window.predicted_sums[queued.bin] += queued.energy;
            window.predicted_bank[bank]++;
            queued.fate = $sformatf("granted at R+%0d from slot %0d", c - window.release_cycle, chosen_slot);
          end
        end
      end

      // End of the cycle: pops of the last cycle's grants, the flush and the arrival
      for (int q = 0; q < STREAMS; q++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (slots[q][s] != null && picked_at[q][s] == c - 1) begin
            slots[q][s] = null;
            slot_record[q][s] = null;
          end
        end
        if (flushed[q] >= 0) begin
          slots[q][flushed[q]] = null;
          slot_record[q][flushed[q]] = null;
        end
        if (written[q] != null) begin
          slots[q][written_slot[q]] = written[q];
          slot_record[q][written_slot[q]] = written_record[q];
          picked_at[q][written_slot[q]] = -1000000;
        end
      end
      stepped = c;
    endfunction

  endclass

  class tcb_model;

    // Configuration state
    entry_t geometry[LANES][ENTRIES];
    entry_t gain[LANES];
    int lane_control[PARTITIONS];
    int release_offset;
    int bx_load;
    int bx_last;
    int hop_latency[9];

    // BX timing state
    int bx_count;
    bit load_pending;
    int load_value;
    bit last_strobe_valid;
    int last_strobe;
    bit offset_pending;
    int hold_left;
    int invalid_readouts;
    int last_release;
    bit any_release;
    int bx_skipped;
    int strobe_errors;
    count_event_t skipped_events[$];
    count_event_t strobe_error_events[$];
    value_event_t count_events[$];
    int last_reset;
    int top_write_cycles[$];

    // Lanes
    lane_word_t buffer[LANES][$];
    lane_state_e read_state[LANES];
    bit lane_enabled[LANES];
    bit lane_soft[LANES];
    int reset_clear[LANES];
    bit in_reset[LANES];
    bit exit_pending[LANES];
    int words_after_clear[LANES];
    bit locked[LANES];
    int good_frames[LANES];
    int bad_frames[LANES];
    int since_flag[LANES];
    bit seen_flag[LANES];
    lane_word_t held[LANES];
    bit cell_periods[LANES][int];
    bit holding[LANES];
    int uncertain_from[LANES];
    int uncertain_until[LANES];
    int settled_period[LANES];
    int last_read_release[LANES];
    count_event_t frames_events[LANES][$];
    count_event_t missing_events[LANES][$];
    count_event_t late_events[LANES][$];
    count_event_t mistag_events[LANES][$];
    value_event_t module_sum_events[LANES][$];
    bit module_sum_open[LANES];
    count_event_t drops_events[BANKS][$];

    // Releases and the rows they owe
    bx_record records[$];
    bx_record pending_evaluation[$];
    bx_record row_owner[int];
    int row_number[int];
    int reset_quiet_until;
    check_mode_e period_mode[int];

    // Results
    int errors;
    int stimulus_errors;
    int checked_bx;
    int matched_bx;
    int open_matched_bx;
    int verbose;
    int max_errors;

    // Crossbar prediction, in the runs that ask for it
    crossbar_model crossbar;
    bit crossbar_on;

    function new();
      errors = 0;
      stimulus_errors = 0;
      checked_bx = 0;
      matched_bx = 0;
      open_matched_bx = 0;
      verbose = 0;
      max_errors = 40;
      foreach (geometry[l, i]) begin
        geometry[l][i].loaded = 0;
        geometry[l][i].previous_loaded = 0;
        geometry[l][i].settle_early = -1000000;
        geometry[l][i].settle_late = -1000000;
      end
      foreach (gain[l]) begin
        gain[l].loaded = 0;
        gain[l].previous_loaded = 0;
        gain[l].settle_early = -1000000;
        gain[l].settle_late = -1000000;
      end
      foreach (hop_latency[h]) hop_latency[h] = 64;
      crossbar = new();
      crossbar_on = 0;
      reset_quiet_until = -1;
      last_reset = -1000000;
      apply_reset(0);
    endfunction

    function void fail(input string message);
      errors++;
      if (errors <= max_errors) $display("BENCH ERROR %s", message);
    endfunction

    // The stimulus broke one of the margins the model relies on
    function void stimulus(input string message);
      stimulus_errors++;
      errors++;
      if (errors <= max_errors) $display("BENCH ERROR stimulus: %s", message);
    endfunction

    // rst: control state back to its reset values, tables and gains kept
    function void apply_reset(input int cycle);
      release_offset = 0;
      bx_load = 0;
      bx_last = BX_LAST_RESET;
      foreach (lane_control[p]) lane_control[p] = 0;
      bx_count = 0;
      load_pending = 1;
      load_value = 0;
      last_strobe_valid = 0;
      offset_pending = 0;
      hold_left = 0;
      invalid_readouts = 2;
      any_release = 0;
      bx_skipped = 0;
      strobe_errors = 0;
      skipped_events.delete();
      strobe_error_events.delete();
      count_events.delete();
      last_reset = cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        buffer[lane].delete();
        read_state[lane] = LANE_RESET;
        lane_enabled[lane] = 0;
        lane_soft[lane] = 0;
        in_reset[lane] = 1;
        exit_pending[lane] = 0;
        locked[lane] = 0;
        good_frames[lane] = 0;
        bad_frames[lane] = 0;
        seen_flag[lane] = 0;
        holding[lane] = 0;
        uncertain_from[lane] = cycle;
        uncertain_until[lane] = cycle + RESET_LATENCY;
        settled_period[lane] = -OPEN_END;
        last_read_release[lane] = -1000000;
        frames_events[lane].delete();
        missing_events[lane].delete();
        late_events[lane].delete();
        mistag_events[lane].delete();
        module_sum_events[lane].delete();
        module_sum_open[lane] = 0;
      end
      foreach (drops_events[b]) drops_events[b].delete();
      foreach (records[i]) begin
        if (records[i].release_cycle + HIST_FIRST + ROWS > cycle) records[i].cancelled = 1;
      end
      pending_evaluation.delete();
      reset_quiet_until = cycle + RESET_LATENCY;
      if (crossbar != null) crossbar.reset(cycle);
    endfunction

    // ---------------------------------------------------------------
    // Lane words, as the bench hands them to the lane pins
    // ---------------------------------------------------------------

    // An rx edge: the word sampled at the edge before goes into the buffer, and this one waits
    // in the input register, so the last word before a stopped clock stays there
    function void lane_word(input int lane, input int period, input int word, input logic [31:0] data,
                            input bit flag, input real arrival);
      lane_word_t entry;
      lane_word_t sampled;
      bit write_word;
      bit good;
      sampled.arrival = arrival;
      sampled.data = data;
      sampled.flag = flag;
      sampled.period = period;
      sampled.word = word;
      if (flag && data[31:30] == 2'b10 && data[17:14] != 0) cell_periods[lane][period] = 1'b1;
      if (!holding[lane]) begin
        held[lane] = sampled;
        holding[lane] = 1;
        return;
      end
      entry = held[lane];
      entry.arrival = arrival;
      held[lane] = sampled;
      flag = entry.flag;
      period = entry.period;

      // Write side held in reset, or waiting to leave it
      if (in_reset[lane]) begin
        if (!exit_pending[lane]) return;
        if (arrival > reset_clear[lane]) words_after_clear[lane]++;
        if (arrival < reset_clear[lane] + LANE_EXIT || words_after_clear[lane] < 4) return;
        in_reset[lane] = 0;
        exit_pending[lane] = 0;
        locked[lane] = 0;
        good_frames[lane] = 0;
        bad_frames[lane] = 0;
        seen_flag[lane] = 0;
      end

      // Frame lock on the flag spacing
      write_word = locked[lane];
      if (seen_flag[lane]) since_flag[lane]++;
      if (flag) begin
        good = seen_flag[lane] && since_flag[lane] == 8;
        if (!locked[lane]) begin
          if (good) good_frames[lane]++;
          else good_frames[lane] = 0;
          if (good_frames[lane] == 4) begin
            if (verbose > 0) $display("model: lane %0d locks at %.2f on period %0d", lane, arrival, period);
            locked[lane] = 1;
            bad_frames[lane] = 0;
            write_word = 1;
            if (uncertain_until[lane] == OPEN_END) begin
              uncertain_until[lane] = int'(arrival) + 1;
              settled_period[lane] = period;
            end
          end
        end else begin
          if (good) bad_frames[lane] = 0;
          else bad_frames[lane]++;
          if (bad_frames[lane] == 2) begin
            locked[lane] = 0;
            good_frames[lane] = 0;
            write_word = 0;
          end
        end
        seen_flag[lane] = 1;
        since_flag[lane] = 0;
      end
      if (write_word) buffer[lane].push_back(entry);
    endfunction

    // ---------------------------------------------------------------
    // Core cycle: rst and bx_strobe as sampled, plus due work
    // ---------------------------------------------------------------

    function void core_cycle(input int cycle, input bit rst, input bit strobe, input int period);
      if (rst) begin
        apply_reset(cycle);
        return;
      end
      if (strobe) take_strobe(cycle, period);
      while (pending_evaluation.size() > 0 &&
             pending_evaluation[0].release_cycle + EVALUATE_AT <= cycle) begin
        evaluate_release(pending_evaluation[0]);
        void'(pending_evaluation.pop_front());
      end

      // The crossbar runs EVALUATE_AT cycles behind, so that every cell due on a stream has
      // been read from its lane
      if (crossbar_on) begin
        while (crossbar.stepped < cycle - EVALUATE_AT) crossbar.step(crossbar.stepped + 1);
        while (crossbar.problems.size() > 0) fail($sformatf("crossbar model: %s", crossbar.problems.pop_front()));
      end
    endfunction

    function void take_strobe(input int cycle, input int period);
      bx_record record;
      int offset;
      count_event_t event_entry;
      value_event_t count_entry;
      event_entry.early = cycle;
      event_entry.late = cycle + HUB_LATENCY;
      event_entry.amount = 1;
      event_entry.maybe = 0;
      if (cycle - last_reset <= RESET_LATENCY)
        stimulus($sformatf("strobe at cycle %0d too close to rst at %0d", cycle, last_reset));
      foreach (top_write_cycles[i]) begin
        if (top_write_cycles[i] < cycle && top_write_cycles[i] + HUB_LATENCY >= cycle)
          stimulus($sformatf("top register write at cycle %0d too close to the strobe at %0d",
                             top_write_cycles[i], cycle));
      end
      top_write_cycles.delete();

      // Early strobes are ignored and counted
      if (last_strobe_valid && cycle - last_strobe < STROBE_SPACING) begin
        strobe_errors++;
        strobe_error_events.push_back(event_entry);
        return;
      end
      last_strobe_valid = 1;
      last_strobe = cycle;

      // BX count
      if (load_pending) begin
        bx_count = load_value;
        load_pending = 0;
      end else if (bx_count == bx_last) begin
        bx_count = 0;
      end else begin
        bx_count = (bx_count + 1) % 4096;
      end
      count_entry.early = cycle;
      count_entry.late = cycle + HUB_LATENCY;
      count_entry.value = bx_count;
      count_events.push_back(count_entry);

      // Offset change holds this strobe and the next two
      if (offset_pending) begin
        offset_pending = 0;
        hold_left = HOLD_STROBES;
      end
      if (hold_left > 0) begin
        hold_left--;
        bx_skipped++;
        skipped_events.push_back(event_entry);
        return;
      end

      offset = release_offset > 29 ? 29 : release_offset;
      record = new();
      record.strobe = cycle;
      record.release_cycle = cycle + offset + RELEASE_LATENCY;
      record.period = period;
      record.bx = bx_count;
      record.valid = invalid_readouts == 0;
      if (invalid_readouts > 0) invalid_readouts--;
      if (period_mode.exists(period)) record.mode = period_mode[period];
      records.push_back(record);
      pending_evaluation.push_back(record);
      if (crossbar_on) crossbar.add_window(record);
      for (int row = 0; row < ROWS; row++) begin
        row_owner[record.release_cycle + HIST_FIRST + row] = record;
        row_number[record.release_cycle + HIST_FIRST + row] = row;
      end
    endfunction

    // ---------------------------------------------------------------
    // Release: every lane reads its frame, cells go to the histogram
    // ---------------------------------------------------------------

    function void evaluate_release(bx_record record);
      int tag;
      tag = record.bx % 16;
      for (int lane = 0; lane < LANES; lane++) evaluate_lane(record, lane, tag);
      if (crossbar_on) crossbar.convert(record);
      any_release = 1;
      last_release = record.release_cycle;
      record.evaluated = 1;
    endfunction

    // Drop words that the read side has discarded by the time of a release
    function void discard_before(input int lane, input real limit);
      while (buffer[lane].size() > 0 && buffer[lane][0].arrival < limit) void'(buffer[lane].pop_front());
    endfunction

    // The model takes the latest lock that the design may reach, so the design can hold frames
    // that began before it. Releases of those frames stay open after the model's lock.
    function bit lane_uncertain(input int lane, bx_record record);
      if (record.release_cycle + 30 <= uncertain_from[lane]) return 0;
      return record.release_cycle <= uncertain_until[lane] || record.period < settled_period[lane];
    endfunction

    function void evaluate_lane(bx_record record, input int lane, input int tag);
      int release_cycle;
      int header_index;
      real header_arrival;
      lane_state_e state;
      release_cycle = record.release_cycle;
      state = read_state[lane];

      // A lane that saw no release for 32 cycles went back to Align
      if ((state == LANE_RUN || state == LANE_EITHER) && last_read_release[lane] > -1000000 &&
          release_cycle - last_read_release[lane] > RUN_TIMEOUT) state = LANE_ALIGN;

      if (state == LANE_RESET && !in_reset[lane] && !exit_pending[lane] && lane_active(lane))
        state = LANE_ALIGN;

      // Around a lane reset the outcome is open: no cells may depend on it
      if (verbose > 1 && lane < verbose)
        $display("model: BX %0d R %0d lane %0d state %s in_reset %0d exit %0d active %0d uncertain %0d..%0d head %0d",
                 record.bx, release_cycle, lane, state.name(), in_reset[lane], exit_pending[lane], lane_active(lane),
                 uncertain_from[lane], uncertain_until[lane], buffer[lane].size());
      if (lane_uncertain(lane, record)) begin
        uncertain_release(record, lane);
        return;
      end
      if (state == LANE_RESET || in_reset[lane] || !lane_active(lane)) begin
        read_state[lane] = LANE_RESET;
        discard_before(lane, release_cycle + 30);
        return;
      end

      // Align: the first header whose tag is bx_tag, bx_tag + 1 or bx_tag + 2 is kept. A lane
      // with a header of the expected tag at the release moves to Run.
      if (state == LANE_ALIGN || state == LANE_EITHER) begin
        header_index = -1;
        for (int i = 0; i < buffer[lane].size(); i++) begin
          lane_word_t word_entry;
          logic [3:0] ahead;
          word_entry = buffer[lane][i];
          if (word_entry.arrival > release_cycle - ARRIVAL_MARGIN) begin
            if (word_entry.arrival < release_cycle + 1 && word_entry.flag && word_entry.data[29:26] == tag)
              stimulus($sformatf("lane %0d header of BX %0d arrives at %.2f, too close to R = %0d",
                                 lane, record.bx, word_entry.arrival, release_cycle));
            break;
          end
          ahead = word_entry.data[29:26] - 4'(tag);
          if (word_entry.flag && ahead <= 2) begin
            header_index = i;
            break;
          end
        end
        if (header_index < 0 || buffer[lane][header_index].data[29:26] != tag) begin
          read_state[lane] = LANE_ALIGN;
          if (header_index < 0) discard_before(lane, release_cycle - ARRIVAL_MARGIN);
          else for (int i = 0; i < header_index; i++) void'(buffer[lane].pop_front());
          return;
        end
        for (int i = 0; i < header_index; i++) void'(buffer[lane].pop_front());
        state = LANE_RUN;
      end

      // Run: read the eight words on their schedule
      read_frame(record, lane, tag);
    endfunction

    function bit lane_active(input int lane);
      int partition;
      int bit_index;
      partition = lane / 4;
      bit_index = lane % 4;
      return lane_control[partition][bit_index] && !lane_control[partition][4 + bit_index];
    endfunction

    function void uncertain_release(bx_record record, input int lane);
      count_event_t event_entry;
      // Whatever this release reads, its frame must carry no cells
      if (cell_periods[lane].exists(record.period))
        stimulus($sformatf("lane %0d sends cells in BX %0d while its reset state is open", lane, record.bx));
      event_entry.early = record.release_cycle + 20;
      event_entry.late = record.release_cycle + 40;
      event_entry.amount = 1;
      event_entry.maybe = 1;
      frames_events[lane].push_back(event_entry);
      module_sum_open[lane] = 1;
      while (buffer[lane].size() > 0 && buffer[lane][0].period <= record.period) void'(buffer[lane].pop_front());
      read_state[lane] = LANE_EITHER;
      last_read_release[lane] = record.release_cycle;
    endfunction

    function void read_frame(bx_record record, input int lane, input int tag);
      int release_cycle;
      lane_word_t header;
      lane_word_t words[8];
      count_event_t event_entry;
      value_event_t sum_entry;
      release_cycle = record.release_cycle;
      last_read_release[lane] = release_cycle;
      event_entry.maybe = 0;

      // Header: present, flagged and with the expected tag
      if (buffer[lane].size() == 0 || buffer[lane][0].arrival > release_cycle - ARRIVAL_MARGIN) begin
        if (buffer[lane].size() > 0 && buffer[lane][0].arrival < release_cycle + 2)
          stimulus($sformatf("lane %0d head arrives at %.2f, too close to R = %0d", lane,
                             buffer[lane][0].arrival, release_cycle));
        event_entry.early = release_cycle - 2;
        event_entry.late = release_cycle + 8;
        event_entry.amount = 1;
        missing_events[lane].push_back(event_entry);
        read_state[lane] = LANE_ALIGN;
        if (verbose > 0) $display("model: lane %0d MISSING at BX %0d", lane, record.bx);
        return;
      end
      // A word that counts MISTAG is not read: it stays at the head, where Align keeps a
      // header of one of the next two BXs
      header = buffer[lane][0];
      if (!header.flag || header.data[29:26] != tag) begin
        event_entry.early = release_cycle - 2;
        event_entry.late = release_cycle + 8;
        event_entry.amount = 1;
        mistag_events[lane].push_back(event_entry);
        read_state[lane] = LANE_ALIGN;
        if (verbose > 0) $display("model: lane %0d MISTAG header at BX %0d", lane, record.bx);
        return;
      end
      void'(buffer[lane].pop_front());
      if (header.period != record.period)
        stimulus($sformatf("lane %0d reads the frame of period %0d for the release of period %0d",
                           lane, header.period, record.period));
      words[0] = header;
      sum_entry.early = release_cycle;
      sum_entry.late = release_cycle + 10;
      sum_entry.value = header.data[25:18];
      module_sum_events[lane].push_back(sum_entry);
      module_sum_open[lane] = 0;

      // Words 1 to 7
      for (int k = 1; k < 8; k++) begin
        int due;
        due = release_cycle + word_cycle(k);
        if (buffer[lane].size() == 0 || buffer[lane][0].arrival > due - ARRIVAL_MARGIN) begin
          if (buffer[lane].size() > 0 && buffer[lane][0].arrival < due + 2)
            stimulus($sformatf("lane %0d word %0d arrives at %.2f, too close to its cycle %0d", lane, k,
                               buffer[lane][0].arrival, due));
          event_entry.early = due - 2;
          event_entry.late = due + 8;
          event_entry.amount = 1;
          late_events[lane].push_back(event_entry);
          read_state[lane] = LANE_ALIGN;
          add_cells(record, lane, words, k);
          if (verbose > 0) $display("model: lane %0d LATE at word %0d of BX %0d", lane, k, record.bx);
          return;
        end
        words[k] = buffer[lane][0];
        if (words[k].flag) begin
          event_entry.early = due - 2;
          event_entry.late = due + 8;
          event_entry.amount = 1;
          mistag_events[lane].push_back(event_entry);
          read_state[lane] = LANE_ALIGN;
          add_cells(record, lane, words, k);
          if (verbose > 0) $display("model: lane %0d MISTAG at word %0d of BX %0d", lane, k, record.bx);
          return;
        end
        void'(buffer[lane].pop_front());
      end
      add_cells(record, lane, words, 8);
      event_entry.early = release_cycle + word_cycle(7);
      event_entry.late = release_cycle + word_cycle(7) + 10;
      event_entry.amount = 1;
      frames_events[lane].push_back(event_entry);
      read_state[lane] = LANE_RUN;
    endfunction

    // Cells of the words read, words 1 to words_read - 1
    function void add_cells(bx_record record, input int lane, input lane_word_t words[8], input int words_read);
      int count;
      int kind;
      int bin;
      int energy;
      kind = words[0].data[31:30];
      count = words[0].data[17:14];
      if (count > CELLS) count = CELLS;
      if (kind != 2'b10) count = 0;
      for (int number = 0; number < count; number++) begin
        int word;
        int position;
        logic [12:0] bits;
        word = (number / 3) * 2 + 1 + ((number % 3) == 2 ? 1 : 0);
        position = (number % 3) == 1 ? 13 : 0;
        if (word >= words_read) continue;
        bits = words[word].data[position +: 13];
        add_one_cell(record, lane, bits, record.release_cycle + word_cycle(word), bin, energy);
        if (crossbar_on) begin
          stream_cell piped;
          piped = new();
          piped.lane = lane;
          piped.number = number;
          piped.bin = bin;
          piped.energy = energy;
          piped.load = record.release_cycle + word_cycle(word) + 1;
          piped.pipe_slot = 2 * (lane % 2) + (position == 13 ? 1 : 0);
          piped.granted = -1;
          piped.fate = "never reached its queue";
          record.pipe_cells[lane / 2].push_back(piped);
          if (bin == OPEN_BIN) stimulus($sformatf("lane %0d cell %0d of BX %0d meets a table write in a crossbar run",
                                                  lane, number, record.bx));
        end
      end
    endfunction

    // Table lookups at the conversion time, which lies in [from, from + 16]
    function void table_value(input entry_t entry, input int from, output int now_value,
                              output int old_value, output bit open, output bit known);
      now_value = entry.value;
      old_value = entry.previous;
      known = entry.loaded;
      open = 0;
      if (from + 16 < entry.settle_early) begin
        now_value = entry.previous;
        known = entry.previous_loaded;
      end else if (from <= entry.settle_late) begin
        open = 1;
        known = entry.loaded && entry.previous_loaded;
      end
    endfunction

    // The cell's bin and energy come back, or OPEN_BIN where a table write leaves them open
    function void add_one_cell(bx_record record, input int lane, input logic [12:0] bits, input int taken,
                               output int bin, output int energy);
      int index;
      int exponent;
      int mantissa;
      int geometry_new;
      int geometry_old;
      int gain_new;
      int gain_old;
      bit geometry_open;
      bit gain_open;
      bit geometry_known;
      bit gain_known;
      choice_t choice;
      index = bits[12:7];
      exponent = bits[6:3];
      mantissa = bits[2:0];
      bin = OPEN_BIN;
      energy = 0;
      table_value(geometry[lane][index], taken, geometry_new, geometry_old, geometry_open, geometry_known);
      table_value(gain[lane], taken, gain_new, gain_old, gain_open, gain_known);
      if (!geometry_known || !gain_known) begin
        stimulus($sformatf("lane %0d cell with index %0d uses a table entry or gain never loaded", lane, index));
        return;
      end
      choice.bin_old = bin_of(geometry_old);
      choice.bin_new = bin_of(geometry_new);
      choice.energy_old = decode_energy(exponent, mantissa, gain_old);
      choice.energy_new = decode_energy(exponent, mantissa, gain_new);
      if (!geometry_open) begin
        choice.bin_old = choice.bin_new;
      end
      if (!gain_open) begin
        choice.energy_old = choice.energy_new;
      end
      if (choice.bin_old == choice.bin_new && choice.energy_old == choice.energy_new) begin
        bin = choice.bin_new;
        energy = choice.energy_new;
        if (choice.bin_new < 0) return;
        record.sums[choice.bin_new] += choice.energy_new;
        record.offered_bin[choice.bin_new]++;
        record.offered_bank[choice.bin_new % BANKS]++;
        record.offered_cells++;
        if (record.mode == CHECK_IDENTITY && choice.energy_new != 1)
          stimulus($sformatf("lane %0d cell in a drop-counting BX has energy %0d", lane, choice.energy_new));
        return;
      end
      if (record.mode == CHECK_IDENTITY) stimulus("table write meets a drop-counting BX");
      if (choice.bin_old >= 0 && choice.bin_new >= 0 && choice.bin_old % BANKS != choice.bin_new % BANKS)
        stimulus($sformatf("lane %0d table write moves a live cell to another bank", lane));
      record.choices.push_back(choice);
    endfunction

    // Bin number row * 16 + phi, or -1 for a masked row
    function int bin_of(input int entry_value);
      int row;
      int phi;
      row = (entry_value >> 4) & 31;
      phi = entry_value & 15;
      if (row >= ROWS) return -1;
      return row * BANKS + phi;
    endfunction

    // ---------------------------------------------------------------
    // Histogram output, compared every cycle
    // ---------------------------------------------------------------

    function void hist_cycle(input int cycle, input logic valid, input logic [11:0] bx, input logic [255:0] data);
      bx_record record;
      int row;
      bit expected;
      bit optional_row;
      expected = 0;
      optional_row = 0;
      if (row_owner.exists(cycle)) begin
        record = row_owner[cycle];
        row = row_number[cycle];
        row_owner.delete(cycle);
        row_number.delete(cycle);
        expected = record.valid && !record.cancelled;
        if (record.cancelled && cycle <= reset_quiet_until && record.valid) optional_row = 1;
      end
      if (valid !== 1'b1) begin
        if (expected) fail($sformatf("cycle %0d: row %0d of BX %0d expected, hist_valid %b", cycle, row, record.bx,
                                     valid));
        return;
      end
      if (!expected && !optional_row) begin
        fail($sformatf("cycle %0d: hist_valid high with no row due (hist_bx %0d)", cycle, bx));
        return;
      end
      if (bx !== record.bx[11:0]) fail($sformatf("cycle %0d: hist_bx %0d, expected %0d", cycle, bx, record.bx));
      if (!record.evaluated) begin
        fail($sformatf("cycle %0d: row of BX %0d before the model evaluated it", cycle, record.bx));
        return;
      end
      for (int phi = 0; phi < BANKS; phi++) record.seen[row * BANKS + phi] = data[phi * 16 +: 16];
      record.rows_seen++;
      record.last_row_cycle = cycle;
      if (record.rows_seen == ROWS) check_record(record);
    endfunction

    function int saturate(input longint value);
      return value > 65535 ? 65535 : int'(value);
    endfunction

    function void check_record(bx_record record);
      int choices;
      bit found;
      record.checked = 1;
      checked_bx++;
      if (crossbar_on) begin
        check_prediction(record);
        return;
      end
      if (record.mode == CHECK_IDENTITY) begin
        check_identity(record);
        return;
      end
      choices = record.choices.size();
      if (choices > 12) begin
        stimulus($sformatf("BX %0d has %0d open cells", record.bx, choices));
        choices = 12;
      end
      found = 0;
      for (int pick = 0; pick < (1 << choices) && !found; pick++) begin
        longint sums[ROWS * BANKS];
        bit same;
        sums = record.sums;
        for (int c = 0; c < choices; c++) begin
          if (pick[c]) begin
            if (record.choices[c].bin_new >= 0) sums[record.choices[c].bin_new] += record.choices[c].energy_new;
          end else begin
            if (record.choices[c].bin_old >= 0) sums[record.choices[c].bin_old] += record.choices[c].energy_old;
          end
        end
        same = 1;
        foreach (sums[i]) if (record.seen[i] !== 16'(saturate(sums[i]))) same = 0;
        if (same) found = 1;
      end
      if (found) begin
        if (record.choices.size() > 0) open_matched_bx++;
        record.matched = 1;
        record.binned_cells = record.offered_cells;
        matched_bx++;
        return;
      end
      report_mismatch(record);
    endfunction

    function void report_mismatch(bx_record record);
      int shown;
      shown = 0;
      fail($sformatf("histogram of BX %0d (R = %0d) differs from the model", record.bx, record.release_cycle));
      record.binned_cells = record.offered_cells;
      foreach (record.sums[i]) begin
        if (record.seen[i] !== 16'(saturate(record.sums[i]))) begin
          record.binned_cells--;
          if (shown < 8)
            $display("  row %0d phi %0d: got %0d, expected %0d%s", i / BANKS, i % BANKS, record.seen[i],
                     saturate(record.sums[i]), record.choices.size() > 0 ? " (before open cells)" : "");
          shown++;
        end
      end
    endfunction

    // Every bin against the sum of the cells that the crossbar model grants, and DROPS
    // against the cells that it drops
    function void check_prediction(bx_record record);
      count_event_t event_entry;
      bit good;
      good = 1;
      if (crossbar.stepped < record.release_cycle + crossbar.GRANT_LAST)
        fail($sformatf("crossbar model at cycle %0d when BX %0d is checked", crossbar.stepped, record.bx));
      if (record.choices.size() > 0) good = 0;
      foreach (record.seen[i]) if (record.seen[i] !== 16'(saturate(record.predicted_sums[i]))) good = 0;
      record.binned_cells = 0;
      for (int b = 0; b < BANKS; b++) begin
        record.binned_cells += record.predicted_bank[b];
        event_entry.early = record.release_cycle + 4;
        event_entry.late = record.release_cycle + 76;
        event_entry.amount = record.offered_bank[b] - record.predicted_bank[b];
        event_entry.maybe = 0;
        if (event_entry.amount > 0) drops_events[b].push_back(event_entry);
      end
      record.matched = good;
      if (good) begin
        matched_bx++;
        return;
      end
      fail($sformatf("histogram of BX %0d (R = %0d) differs from the crossbar model", record.bx, record.release_cycle));
      for (int b = 0; b < BANKS; b++) begin
        bit differs;
        differs = 0;
        for (int row = 0; row < ROWS; row++) begin
          if (record.seen[row * BANKS + b] !== 16'(saturate(record.predicted_sums[row * BANKS + b]))) differs = 1;
        end
        if (!differs) continue;
        $display("  bank %0d: the model grants %0d of %0d offered cells", b, record.predicted_bank[b],
                 record.offered_bank[b]);
        for (int row = 0; row < ROWS; row++) begin
          if (record.seen[row * BANKS + b] !== 16'(saturate(record.predicted_sums[row * BANKS + b])))
            $display("    row %0d: got %0d, predicted %0d", row, record.seen[row * BANKS + b],
                     saturate(record.predicted_sums[row * BANKS + b]));
        end
        foreach (record.stream_cells[i]) begin
          stream_cell queued;
          queued = record.stream_cells[i];
          if (queued.bin % BANKS == b && (record.seen[queued.bin] !== 16'(saturate(record.predicted_sums[queued.bin])) ||
                                          queued.granted < 0))
            $display("    lane %0d cell %0d, row %0d, on stream %0d at R+%0d: %s", queued.lane, queued.number,
                     queued.bin / BANKS, queued.lane / 2, queued.arrival - record.release_cycle, queued.fate);
        end
      end
    endfunction

    // Cells that the crossbar model dropped from a BX, one line each
    function string dropped_cells(bx_record record);
      string text;
      text = "";
      foreach (record.stream_cells[i]) begin
        stream_cell queued;
        queued = record.stream_cells[i];
        if (queued.granted >= 0) continue;
        text = {text, $sformatf("\n    lane %0d cell %0d, bank %0d row %0d, on stream %0d at R+%0d: %s", queued.lane,
                                queued.number, queued.bin % BANKS, queued.bin / BANKS, queued.lane / 2,
                                queued.arrival - record.release_cycle, queued.fate)};
      end
      return text;
    endfunction

    // Energies of 1: each bin counts its cells, the rest went to DROPS
    function void check_identity(bx_record record);
      int binned[BANKS];
      count_event_t event_entry;
      bit good;
      good = 1;
      foreach (binned[b]) binned[b] = 0;
      foreach (record.seen[i]) begin
        if ($isunknown(record.seen[i]) || record.seen[i] > record.offered_bin[i]) begin
          fail($sformatf("BX %0d row %0d phi %0d: %0d cells binned, %0d offered", record.bx, i / BANKS,
                         i % BANKS, record.seen[i], record.offered_bin[i]));
          good = 0;
        end else begin
          binned[i % BANKS] += record.seen[i];
        end
      end
      record.binned_cells = 0;
      for (int b = 0; b < BANKS; b++) begin
        record.binned_cells += binned[b];
        event_entry.early = record.release_cycle + 4;
        event_entry.late = record.release_cycle + 76;
        event_entry.amount = record.offered_bank[b] - binned[b];
        event_entry.maybe = 0;
        if (event_entry.amount > 0) drops_events[b].push_back(event_entry);
      end
      record.matched = good;
      if (good) matched_bx++;
    endfunction

    // ---------------------------------------------------------------
    // Configuration
    // ---------------------------------------------------------------

    function void config_write(input int hop, input int address, input int data, input int cycle);
      int latency;
      if (hop == 0) begin
        if (address == 12'h001 || address == 12'h002) top_write_cycles.push_back(cycle);
        case (address)
          12'h001: begin
            release_offset = data & 31;
            offset_pending = 1;
          end
          12'h002: begin
            bx_load = data & 12'hfff;
            load_pending = 1;
            load_value = bx_load;
          end
          12'h003: bx_last = data & 12'hfff;
          default: ;
        endcase
        return;
      end
      if (hop > 8) return;
      latency = hop_latency[hop];
      partition_write(partition_of_hop(hop), address, data, cycle, cycle + latency);
    endfunction

    function void set_entry(inout entry_t entry, input int value, input int early, input int late);
      if (entry.settle_late >= early && entry.value != value)
        stimulus("second write to a table entry while the first may still be in flight");
      entry.previous = entry.value;
      entry.previous_loaded = entry.loaded;
      entry.value = value;
      entry.loaded = 1;
      entry.settle_early = early;
      entry.settle_late = late;
    endfunction

    function void partition_write(input int partition, input int address, input int data, input int early,
                                  input int late);
      if (address < 12'h100) begin
        set_entry(geometry[partition * 4 + address[7:6]][address[5:0]], data & 9'h1ff, early, late);
      end else if (address >= 12'h100 && address <= 12'h103) begin
        set_entry(gain[partition * 4 + address - 12'h100], data & 10'h3ff, early, late);
      end else if (address == 12'h104) begin
        for (int l = 0; l < 4; l++) begin
          int lane;
          bit active_before;
          bit active_after;
          lane = partition * 4 + l;
          active_before = lane_control[partition][l] && !lane_control[partition][4 + l];
          active_after = data[l] && !data[4 + l];
          if (active_before && !active_after) begin
            // Going into reset somewhere in [early, late]
            in_reset[lane] = 1;
            exit_pending[lane] = 0;
            if (uncertain_from[lane] > early - 30 || uncertain_until[lane] < early) uncertain_from[lane] = early - 30;
            uncertain_until[lane] = OPEN_END;
            settled_period[lane] = -OPEN_END;
          end
          if (!active_before && active_after) begin
            // Leaving reset no earlier than the request is held, and then locking
            in_reset[lane] = 1;
            exit_pending[lane] = 1;
            reset_clear[lane] = late;
            words_after_clear[lane] = 0;
            if (uncertain_until[lane] < early || uncertain_from[lane] > early) uncertain_from[lane] = early;
            uncertain_until[lane] = OPEN_END;
            settled_period[lane] = -OPEN_END;
            locked[lane] = 0;
          end
        end
        lane_control[partition] = data & 8'hff;
      end
    endfunction

    function int count_range(input count_event_t events[$], input int early, input int late, output int high);
      int low;
      low = 0;
      high = 0;
      foreach (events[i]) begin
        if (events[i].late < early) begin
          if (!events[i].maybe) low += events[i].amount;
          high += events[i].amount;
        end else if (events[i].early <= late) begin
          high += events[i].amount;
        end
      end
      return low;
    endfunction

    // Value of a register with a history: the last certain one, or the newest possible one
    function void value_pair(input value_event_t events[$], input int reset_value, input int early,
                             input int late, output int first, output int second);
      first = reset_value;
      second = reset_value;
      foreach (events[i]) begin
        if (events[i].late < early) first = events[i].value;
        if (events[i].early <= late) second = events[i].value;
      end
    endfunction

    // Expected read data: a value in [low, high], or exactly one of the two when pair is set
    function bit predict_read(input int hop, input int address, input int accepted, input int answered,
                              output int low, output int high, output bit pair);
      int lane;
      int partition;
      low = 0;
      high = 0;
      pair = 0;
      if (hop == 0) begin
        if (address >= 12'h010 && address < 12'h020) begin
          low = count_range(drops_events[address - 12'h010], accepted, answered, high);
          return 1;
        end
        case (address)
          12'h000: low = ID_VALUE;
          12'h001: low = release_offset;
          12'h002: low = bx_load;
          12'h003: low = bx_last;
          12'h004: begin
            value_pair(count_events, 0, accepted, answered, low, high);
            pair = 1;
            return 1;
          end
          12'h005: begin
            low = count_range(skipped_events, accepted, answered, high);
            return 1;
          end
          12'h006: begin
            low = count_range(strobe_error_events, accepted, answered, high);
            return 1;
          end
          default: low = 0;
        endcase
        high = low;
        return 1;
      end
      if (hop > 8) return 1;
      partition = partition_of_hop(hop);
      if (address < 12'h100) begin
        if (!geometry[partition * 4 + address[7:6]][address[5:0]].loaded) return 0;
        low = geometry[partition * 4 + address[7:6]][address[5:0]].value;
      end else if (address <= 12'h103) begin
        if (!gain[partition * 4 + address - 12'h100].loaded) return 0;
        low = gain[partition * 4 + address - 12'h100].value;
      end else if (address == 12'h104) begin
        low = lane_control[partition];
      end else if (address == 12'h105) begin
        return 0;
      end else if (address >= 12'h110 && address < 12'h120) begin
        lane = partition * 4 + (address - 12'h110) / 4;
        case ((address - 12'h110) % 4)
          0: low = count_range(frames_events[lane], accepted, answered, high);
          1: low = count_range(missing_events[lane], accepted, answered, high);
          2: low = count_range(late_events[lane], accepted, answered, high);
          default: low = count_range(mistag_events[lane], accepted, answered, high);
        endcase
        return 1;
      end else if (address >= 12'h120 && address < 12'h124) begin
        lane = partition * 4 + address - 12'h120;
        if (module_sum_open[lane]) return 0;
        value_pair(module_sum_events[lane], 0, accepted, answered, low, high);
        pair = 1;
        return 1;
      end
      high = low;
      return 1;
    endfunction

  endclass

endpackage
