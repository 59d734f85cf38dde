// Toadflax-DEMOD constants
package toadflax_pkg;

  localparam int ACS_UNITS = 8;
  localparam int STATES = 32;
  localparam int SLOT_CYCLES = STATES / ACS_UNITS;

  // Widths
  localparam int SAMPLE_BITS = 12;
  localparam int BMU_SAMPLE_BITS = 10;
  localparam int CORR_BITS = 13;
  localparam int BRANCH_BITS = 14;
  localparam int METRIC_BITS = 16;
  localparam int LOOP_BITS = 24;

  // Parity-set offset
  localparam int LAG_THRESHOLD = 16384;
  localparam int LAG_OFFSET = 128;

  // Index loop
  localparam int INDEX_WINDOW = 64;
  localparam int INDEX_REPEAT_DELAY = 6;

  // Traceback
  localparam int DECODE_SYMBOLS = 64;
  localparam int CONVERGE_SYMBOLS = 96;
  localparam int HOLD_DEPTH = 248;

endpackage
