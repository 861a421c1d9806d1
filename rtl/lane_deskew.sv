// Deskew of the four lanes on the release schedule.
// Each lane is in Reset, Align or Run. In Align it drops words until its head
// is a header of the expected BX or of one of the next two, and at a release
// with the expected one it enters Run. In Run it takes word k in cycle
// R + ceil(3.75 k), and any fault sends it back to Align and is counted.
module lane_deskew (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst,
  input  logic                  rst_early,
  input  logic                  release_now,
  input  logic [3:0]            expected_tag,
  input  logic [3:0]            lane_in_reset,
  input  logic [3:0]            head_valid,
  input  logic [3:0][32:0]      head_word,
  output logic [3:0]            pop,
  output logic [3:0]            take,
  output logic [2:0]            word_index,
  output logic                  cell_slot_a,
  output logic                  cell_slot_b,
  output logic [3:0]            in_run,
  output logic [3:0][3:0][15:0] counters
);

  import tcb_pkg::*;

  typedef enum logic [1:0] {
    LANE_RESET = 2'd0,
    LANE_ALIGN = 2'd1,
    LANE_RUN   = 2'd2
  } lane_state_t;

  // Cycles since the last release, saturating
  logic [5:0] cycle_count;
  logic [5:0] cycle_count_next;

  assign cycle_count_next = release_now ? 6'd1 : (cycle_count == 6'd63) ? 6'd63 : cycle_count + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= 6'd63;
    end else begin
      cycle_count <= cycle_count_next;
    end
  end

  // Word slots 1 to 7, decoded a cycle ahead
  logic       slot_active;
  logic [2:0] slot_word;
  logic       slot_next;
  logic [2:0] slot_word_next;

  always_comb begin
    slot_next = 1'b0;
    slot_word_next = 3'd0;
    for (int k = 1; k < WORDS_PER_FRAME; k++) begin
      if (cycle_count_next == 6'(word_cycle(k))) begin
        slot_next = 1'b1;
        slot_word_next = 3'(k);
      end
    end
  end

  // Lane states
  lane_state_t [3:0] state;
  lane_state_t [3:0] state_next;
  lane_state_t [3:0] state_d;
  logic [3:0]        state_moves;
  logic [3:0]        missing;
  logic [3:0]        mistag;
  logic [3:0]        late;
  logic [3:0]        frame_done;

  // Schedule gate of the slot registers and the lane states. A state moves
  // only at a release, a slot, the timeout, or on entering or leaving a lane
  // reset, and a slot register only around a slot, so the enable is made
  // from registers and the release alone, without the buffer head.
  logic       slot_active_d;
  logic [2:0] slot_word_d;
  logic       cell_slot_a_d;
  logic       cell_slot_b_d;
  logic       schedule_enable;
  logic       schedule_clk;

  assign slot_active_d = !rst && slot_next;
  assign slot_word_d = rst ? 3'd0 : slot_word_next;
  assign cell_slot_a_d = !rst && slot_next && (slot_word_next <= 3'd6);
  assign cell_slot_b_d = !rst && slot_next && slot_word_next[0] && (slot_word_next <= 3'd5);

  assign schedule_enable = rst || release_now || slot_next || slot_active || (cycle_count == 6'(RELEASE_IDLE_LIMIT)) || (|state_moves);

  clock_gate u_schedule_gate (
    .clk        (clk),
    .enable     (schedule_enable),
    .test_enable(scan_en),
    .gated_clk  (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    slot_active <= slot_active_d;
    slot_word <= slot_word_d;
    cell_slot_a <= cell_slot_a_d;
    cell_slot_b <= cell_slot_b_d;
  end

  assign word_index = release_now ? 3'd0 : slot_word;

  // Root gate of the lane counters. A counter counts in the cycle after its
  // event, so the events of this cycle are the enable of the next. The
  // register holds the enable inverted, because the kit's flops have an
  // inverting output only and no cell may stand between it and the gate.
  logic             deskew_root_enable_inverted;
  logic             deskew_root_enable;
  logic             counter_root_clk;
  logic [3:0][3:0]  count_enable;

  always_ff @(posedge clk) begin
    deskew_root_enable_inverted <= !(rst_early || (|{frame_done, missing, late, mistag}));
  end

  // Event gate of the counters' event flags. A flag is set by its event and
  // cleared in the next cycle. Events come only to a lane in Run, at a
  // release or a slot, and the enable is made from those registers rather
  // than from the events, which would put the buffer head's decode in front
  // of the gate.
  logic [3:0][3:0] pending_held;
  logic            event_enable;
  logic            event_clk;

  assign event_enable = ((release_now || slot_active) && (|in_run)) || (|count_enable);

  clock_gate u_event_gate (
    .clk        (clk),
    .enable     (event_enable),
    .test_enable(scan_en),
    .gated_clk  (event_clk)
  );

  assign deskew_root_enable = !deskew_root_enable_inverted;

  clock_gate u_deskew_root_gate (
    .clk        (clk),
    .enable     (deskew_root_enable),
    .test_enable(scan_en),
    .gated_clk  (counter_root_clk)
  );

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic        is_header;
    logic [3:0]  tag_lead;
    logic        tag_match;
    logic        tag_ahead;
    logic        expected_header;

    assign is_header = head_word[l][32];
    assign tag_lead = head_word[l][29:26] - expected_tag;
    assign tag_match = (tag_lead == 4'd0);
    assign expected_header = head_valid[l] && is_header && tag_match;

    // An early lane can hold the next BX's header before bx_tag moves on,
    // so Align keeps a header up to two BXs ahead instead of dropping it.
    assign tag_ahead = (tag_lead == 4'd1) || (tag_lead == 4'd2);

    always_comb begin
      state_next[l] = state[l];
      pop[l] = 1'b0;
      take[l] = 1'b0;
      missing[l] = 1'b0;
      mistag[l] = 1'b0;
      late[l] = 1'b0;
      frame_done[l] = 1'b0;
      case (state[l])
        LANE_ALIGN: begin
          if (release_now && expected_header) begin
            state_next[l] = LANE_RUN;
            take[l] = 1'b1;
          end
          pop[l] = head_valid[l] && !(is_header && (tag_match || tag_ahead));
        end
        LANE_RUN: begin
          if (release_now) begin
            if (!head_valid[l]) begin
              missing[l] = 1'b1;
              state_next[l] = LANE_ALIGN;
            end else if (!expected_header) begin
              mistag[l] = 1'b1;
              state_next[l] = LANE_ALIGN;
            end else begin
              take[l] = 1'b1;
            end
          end else if (slot_active) begin
            if (!head_valid[l]) begin
              late[l] = 1'b1;
              state_next[l] = LANE_ALIGN;
            end else if (is_header) begin
              mistag[l] = 1'b1;
              state_next[l] = LANE_ALIGN;
            end else begin
              take[l] = 1'b1;
              frame_done[l] = (slot_word == 3'(WORDS_PER_FRAME - 1));
            end
          end else if (cycle_count == 6'(RELEASE_IDLE_LIMIT)) begin
            state_next[l] = LANE_ALIGN;
          end
        end
        default: begin
          state_next[l] = LANE_ALIGN;
        end
      endcase
      if (take[l]) begin
        pop[l] = 1'b1;
      end
      if (lane_in_reset[l]) begin
        state_next[l] = LANE_RESET;
        pop[l] = 1'b0;
        take[l] = 1'b0;
      end
    end

    assign state_d[l] = rst ? LANE_RESET : state_next[l];

    // Only Reset and Align are left without a release or a slot
    assign state_moves[l] = lane_in_reset[l] ? (state[l] != LANE_RESET) : (state[l] != LANE_ALIGN) && (state[l] != LANE_RUN);

    always_ff @(posedge schedule_clk) begin
      state[l] <= state_d[l];
    end

    assign in_run[l] = (state[l] == LANE_RUN);

    // Counters: FRAMES, MISSING, LATE, MISTAG
    event_counter u_frames (
      .event_clk   (event_clk),
      .root_clk    (counter_root_clk),
      .scan_en     (scan_en),
      .rst         (rst),
      .event_in    (frame_done[l]),
      .pending_held(pending_held[l][0]),
      .count_enable(count_enable[l][0]),
      .count       (counters[l][0])
    );

    event_counter u_missing (
      .event_clk   (event_clk),
      .root_clk    (counter_root_clk),
      .scan_en     (scan_en),
      .rst         (rst),
      .event_in    (missing[l]),
      .pending_held(pending_held[l][1]),
      .count_enable(count_enable[l][1]),
      .count       (counters[l][1])
    );

    event_counter u_late (
      .event_clk   (event_clk),
      .root_clk    (counter_root_clk),
      .scan_en     (scan_en),
      .rst         (rst),
      .event_in    (late[l]),
      .pending_held(pending_held[l][2]),
      .count_enable(count_enable[l][2]),
      .count       (counters[l][2])
    );

    event_counter u_mistag (
      .event_clk   (event_clk),
      .root_clk    (counter_root_clk),
      .scan_en     (scan_en),
      .rst         (rst),
      .event_in    (mistag[l]),
      .pending_held(pending_held[l][3]),
      .count_enable(count_enable[l][3]),
      .count       (counters[l][3])
    );
  end

  // Checks

  // Armed once rst has been seen at two edges in a row, since the enable
  // register starts unknown
  logic reset_previous = 1'b0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_previous <= rst;
    if (rst && reset_previous) begin
      checks_armed <= 1'b1;
    end
  end

  // No counter's gate is enabled while the root gate is closed
  deskew_root_open : assert property (
    @(posedge clk) disable iff (!checks_armed)
    (|count_enable) |-> deskew_root_enable
  );

  // No register behind the event or schedule gate would change while it is closed
  event_flags_held : assert property (
    @(posedge clk) disable iff (!checks_armed)
    !event_enable |-> (&pending_held)
  );

  schedule_held : assert property (
    @(posedge clk) disable iff (!checks_armed)
    !schedule_enable |-> (state_d == state) && (slot_active_d == slot_active) && (slot_word_d == slot_word)
      && (cell_slot_a_d == cell_slot_a) && (cell_slot_b_d == cell_slot_b)
  );

endmodule
