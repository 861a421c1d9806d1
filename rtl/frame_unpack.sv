// Cell extraction from the words that the deskew takes.
// A taken word is first registered, which keeps the path out of the elastic
// buffer short. Word 0 then gives each lane's module sum and the mask of valid
// cells (data frame and cell number below the count), and words 1 to 6 give
// an A cell in bits 12:0 and, in words 1, 3 and 5, a B cell in bits 25:13.
// A load strobe marks each cell that the conversion pipe must pick up. A lane
// whose last header brought no cell loads only its next header, so idle
// frames leave the word and cell registers still.
module frame_unpack (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst,
  input  logic             release_now,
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
  logic             header_slot;
  logic             cell_slot_a_taken;
  logic             cell_slot_b_taken;
  logic [3:0]       has_cells;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 4'd0;
      taken_index <= 3'd0;
      header_slot <= 1'b0;
      cell_slot_a_taken <= 1'b0;
      cell_slot_b_taken <= 1'b0;
    end else begin
      taken <= take;
      taken_index <= word_index;
      header_slot <= release_now;
      cell_slot_a_taken <= cell_slot_a;
      cell_slot_b_taken <= cell_slot_b;
    end
  end

  logic header_clk;

  clock_gate u_header_gate (
    .clk        (clk),
    .enable     (header_slot || rst),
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
    logic                       word_clk;
    logic                       cell_a_clk;
    logic                       cell_b_clk;

    assign data_frame = (word[l][31:30] == 2'b10);
    assign cell_count = word[l][17:14];

    // Words 1 to 6 are taken in the cycles of cell_slot_a
    clock_gate u_word_gate (
      .clk        (clk),
      .enable     (release_now || (cell_slot_a && has_cells[l])),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word[l] <= head_word[l][31:0];
    end

    // Header fields, in the cycle after the release. A header that the lane
    // did not take clears has_cells, so a lane out of Run stays still too.
    always_ff @(posedge header_clk) begin
      if (rst) begin
        module_sum[l] <= 8'd0;
        has_cells[l] <= 1'b0;
      end else begin
        has_cells[l] <= taken[l] && (taken_index == 3'd0) && data_frame && (cell_count != 4'd0);
        if (taken[l] && (taken_index == 3'd0)) begin
          module_sum[l] <= word[l][25:18];
          for (int n = 0; n < CELLS_PER_FRAME; n++) begin
            cell_mask[n] <= data_frame && (4'(n) < cell_count);
          end
        end
      end
    end

    // Loads of this lane's cells come only in these cycles
    assign load_window[l] = cell_slot_a_taken && has_cells[l];

    clock_gate u_cell_a_gate (
      .clk        (clk),
      .enable     (load_window[l]),
      .test_enable(scan_en),
      .gated_clk  (cell_a_clk)
    );

    clock_gate u_cell_b_gate (
      .clk        (clk),
      .enable     (cell_slot_b_taken && has_cells[l]),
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

endmodule
