// Shared sizes, formats and the BX schedule
package tcb_pkg;

  // BX framing
  localparam int CYCLES_PER_BX = 30;
  localparam int WORDS_PER_FRAME = 8;
  localparam int CELLS_PER_FRAME = 9;

  // Histogram
  localparam int BANKS = 16;
  localparam int ROWS = 28;
  localparam int SUM_BITS = 16;
  localparam int ENERGY_BITS = 15;

  // Stream cell {row[4:0], phi[3:0], energy[14:0]}
  localparam int CELL_BITS = 24;
  localparam int STREAMS = 16;
  localparam int PARTITIONS = 8;
  localparam int LANES = 32;

  // Schedule, in core cycles from R
  localparam int RELEASE_LATENCY = 6;
  localparam int WINDOW_FIRST = 14;
  localparam int WINDOW_LAST = 43;
  localparam int READOUT_FIRST = 46;
  localparam int HIST_FIRST = 49;
  localparam int HIST_LAST = 76;
  localparam int RELEASE_IDLE_LIMIT = 32;
  localparam int OFFSET_HOLD_STROBES = 3;
  localparam int LANE_RESET_CYCLES = 16;

  // Word k of a frame is taken at R + ceil(3.75 k)
  function automatic int word_cycle(input int k);
    return (15 * k + 3) / 4;
  endfunction

  // Configuration header fields
  localparam int CFG_HEADER_BIT = 31;
  localparam int CFG_WRITE_BIT = 30;
  localparam int CFG_HOP_LSB = 26;
  localparam int CFG_HOP_BITS = 4;
  localparam int CFG_ADDR_BITS = 12;

endpackage
