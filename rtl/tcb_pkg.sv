// Shared sizes, formats, registers and the BX schedule
package tcb_pkg;

  // BX framing
  localparam int CYCLES_PER_BX = 30;
  localparam int WORDS_PER_FRAME = 8;
  localparam int CELLS_PER_FRAME = 9;

  // Histogram
  localparam int BANKS = 16;
  localparam int ROWS = 28;
  localparam int ROW_BITS = 5;
  localparam int PHI_BITS = 4;
  localparam int SUM_BITS = 16;
  localparam int ENERGY_BITS = 15;

  // Stream cell {row[4:0], phi[3:0], energy[14:0]}
  localparam int CELL_BITS = 24;
  localparam int CELL_PHI_LSB = ENERGY_BITS;
  localparam int CELL_ROW_LSB = ENERGY_BITS + PHI_BITS;
  localparam int STREAMS = 16;
  localparam int PARTITIONS = 8;
  localparam int LANES = 32;

  // Crossbar. A bank sees the two lowest cells of every queue, and its grant register is
  // followed by the update register, whose row reads the RAM.
  localparam int QUEUE_SLOTS = 8;
  localparam int SHOWN_SLOTS = 2;
  localparam int UPDATE_BITS = ROW_BITS + ENERGY_BITS;
  localparam int GRANT_TO_READ = 2;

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
  localparam int CFG_DATA_BITS = 31;

  // Top registers (hop 0)
  localparam int BX_BITS = 12;
  localparam int OFFSET_BITS = 5;
  localparam int COUNTER_BITS = 16;
  localparam logic [31:0] TOP_ID = 32'h5443_4201;
  localparam int RELEASE_OFFSET_LIMIT = 29;
  localparam logic [BX_BITS-1:0] BX_LAST_RESET = 12'd3563;

  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_ID = 12'h000;
  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_RELEASE_OFFSET = 12'h001;
  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_BX_LOAD = 12'h002;
  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_BX_LAST = 12'h003;
  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_BX_COUNT = 12'h004;
  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_BX_SKIPPED = 12'h005;
  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_STROBE_ERRORS = 12'h006;
  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_DROPS = 12'h010;

endpackage
