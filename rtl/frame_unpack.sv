// Cell extraction from the words that the deskew takes.
// At the release each lane's header gives its module sum and the mask of valid
// cells (data frame and cell number below the count), straight from the buffer
// head. Words 1 to 6 of a lane with cells are first registered, which keeps the
// path out of the elastic buffer short, and give an A cell in bits 12:0 and, in
// words 1, 3 and 5, a B cell in bits 25:13. A load strobe marks each cell that
// the conversion pipe must pick up. Idle frames leave the word and cell
// registers still.
module frame_unpack (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst,
  input  logic             rst_early,
  input  logic             release_now,
  input  logic             release_early,
  input  logic             cell_slot_a,
  input  logic             cell_slot_b,
  input  logic [3:0]       take,
  input  logic [2:0]       word_index,
  input  logic [3:0][32:0] head_word,
  output logic [3:0][12:0] cell_a,
  output logic [3:0][12:0] cell_b,
  output logic [3:0]       load_a,
  output logic [3:0]       load_b,
  output logic [3:0]       load_window,
  output logic [3:0]       load_window_next,
  output logic [3:0][7:0]  module_sum
);

  import tcb_pkg::*;

  // Cell numbers of the A and B positions of words 1 to 6
  function automatic logic [3:0] cell_number_a(input logic [2:0] word);
    logic [3:0] number;
    case (word)
      3'd1:    number = 4'd0;
      3'd2:    number = 4'd2;
      3'd3:    number = 4'd3;
      3'd4:    number = 4'd5;
      3'd5:    number = 4'd6;
      default: number = 4'd8;
    endcase
    return number;
  endfunction

  function automatic logic [3:0] cell_number_b(input logic [2:0] word);
    logic [3:0] number;
    case (word)
      3'd1:    number = 4'd1;
      3'd3:    number = 4'd4;
      default: number = 4'd7;
    endcase
    return number;
  endfunction

  // Taken words
  logic [3:0][31:0] word;
  logic [3:0]       taken;
  logic [2:0]       taken_index;
  logic             cell_slot_a_taken;
  logic             cell_slot_b_taken;
  logic [3:0]       has_cells;
  logic [3:0]       has_cells_bound;
  logic [3:0]       word_enable;
  logic [3:0]       cell_a_enable;
  logic [3:0]       cell_b_enable;

  // Taken-word gate. The deskew takes a word only at a release or in a slot,
  // and word_index is nonzero in every slot, so the registers below move only
  // while one of these or one of their own bits is up.
  logic [3:0] taken_d;
  logic [2:0] taken_index_d;
  logic       cell_slot_a_taken_d;
  logic       cell_slot_b_taken_d;
  logic       taken_enable;
  logic       taken_clk;

  assign taken_d = rst ? 4'd0 : take;
  assign taken_index_d = rst ? 3'd0 : word_index;
  assign cell_slot_a_taken_d = !rst && cell_slot_a;
  assign cell_slot_b_taken_d = !rst && cell_slot_b;

  assign taken_enable = rst || release_now || cell_slot_a || cell_slot_b || (word_index != 3'd0)
    || (|taken) || (taken_index != 3'd0) || cell_slot_a_taken || cell_slot_b_taken;

  clock_gate u_taken_gate (
    .clk        (clk),
    .enable     (taken_enable),
    .test_enable(scan_en),
    .gated_clk  (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    taken <= taken_d;
    taken_index <= taken_index_d;
    cell_slot_a_taken <= cell_slot_a_taken_d;
    cell_slot_b_taken <= cell_slot_b_taken_d;
  end

  // Root gate of the unpacker. Its registers change only at a release, at rst
  // and in the BX of a lane whose header brought cells, and all three are
  // known a cycle ahead. The register holds the enable inverted, because the
  // kit's flops have an inverting output only.
  logic unpack_root_enable_inverted;
  logic unpack_root_enable;
  logic unpack_clk;

  always_ff @(posedge clk) begin
    unpack_root_enable_inverted <= !(rst_early || release_early || (|has_cells_bound));
  end

  assign unpack_root_enable = !unpack_root_enable_inverted;

  clock_gate u_unpack_root_gate (
    .clk        (clk),
    .enable     (unpack_root_enable),
    .test_enable(scan_en),
    .gated_clk  (unpack_clk)
  );

  logic header_enable;
  logic header_clk;

  assign header_enable = release_now || rst;

  clock_gate u_header_gate (
    .clk        (unpack_clk),
    .enable     (header_enable),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  logic has_a;
  logic has_b;

  assign has_a = (taken_index != 3'd0) && (taken_index != 3'd7);
  assign has_b = taken_index[0] && (taken_index != 3'd7);

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [CELLS_PER_FRAME-1:0] cell_mask;
    logic [15:0]                cell_mask_wide;
    logic                       data_frame;
    logic [3:0]                 cell_count;
    logic                       header_taken;
    logic                       cells_found;
    logic                       word_clk;
    logic                       cell_a_clk;
    logic                       cell_b_clk;

    assign data_frame = (head_word[l][31:30] == 2'b10);
    assign cell_count = head_word[l][17:14];
    assign header_taken = release_now && take[l];
    assign cells_found = header_taken && data_frame && (cell_count != 4'd0);

    // Header fields, at the release. A header that the lane did not take
    // clears has_cells, so a lane out of Run stays still too.
    always_ff @(posedge header_clk) begin
      if (rst) begin
        module_sum[l] <= 8'd0;
        has_cells[l] <= 1'b0;
      end else begin
        has_cells[l] <= cells_found;
        if (header_taken) begin
          module_sum[l] <= head_word[l][25:18];
          for (int n = 0; n < CELLS_PER_FRAME; n++) begin
            cell_mask[n] <= data_frame && (4'(n) < cell_count);
          end
        end
      end
    end

    // The enables of the next cycle take has_cells as set by any header at
    // this edge, which keeps the buffer read out of their paths.
    assign has_cells_bound[l] = has_cells[l] || header_enable;

    // Words 1 to 6 of a lane with cells are taken in the cycles of cell_slot_a
    assign word_enable[l] = cell_slot_a && has_cells[l];

    clock_gate u_word_gate (
      .clk        (unpack_clk),
      .enable     (word_enable[l]),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word[l] <= head_word[l][31:0];
    end

    // Loads of this lane's cells come only in these cycles
    assign load_window[l] = cell_slot_a_taken && has_cells[l];
    assign load_window_next[l] = cell_slot_a && has_cells_bound[l];
    assign cell_a_enable[l] = load_window[l];
    assign cell_b_enable[l] = cell_slot_b_taken && has_cells[l];

    clock_gate u_cell_a_gate (
      .clk        (unpack_clk),
      .enable     (cell_a_enable[l]),
      .test_enable(scan_en),
      .gated_clk  (cell_a_clk)
    );

    clock_gate u_cell_b_gate (
      .clk        (unpack_clk),
      .enable     (cell_b_enable[l]),
      .test_enable(scan_en),
      .gated_clk  (cell_b_clk)
    );

    always_ff @(posedge cell_a_clk) begin
      cell_a[l] <= word[l][12:0];
    end

    always_ff @(posedge cell_b_clk) begin
      cell_b[l] <= word[l][25:13];
    end

    assign cell_mask_wide = 16'(cell_mask);
    assign load_a[l] = taken[l] && has_a && cell_mask_wide[cell_number_a(taken_index)];
    assign load_b[l] = taken[l] && has_b && cell_mask_wide[cell_number_b(taken_index)];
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

  // No leaf gate below the root gate is enabled while the root gate is closed
  unpack_root_open : assert property (
    @(posedge clk) disable iff (!checks_armed)
    (header_enable || (|word_enable) || (|cell_a_enable) || (|cell_b_enable)) |-> unpack_root_enable
  );

  // No taken-word register would change while its gate is closed
  taken_held : assert property (
    @(posedge clk) disable iff (!checks_armed)
    !taken_enable |-> (taken_d == taken) && (taken_index_d == taken_index)
      && (cell_slot_a_taken_d == cell_slot_a_taken) && (cell_slot_b_taken_d == cell_slot_b_taken)
  );

endmodule
