// Shared constants of the inner receiver

package irx_pkg;

  // Arithmetic
  parameter int WIN_SHIFT = 13;
  parameter int PASS_SHIFT = 2;

  // Window lanes per partition (3 or 4)
  parameter int WINDOW_LANES = 4;

  // Symbol and subband ranges
  parameter int SYMBOL_SAMPLES = 512;

  // Words of each sample FIFO, a power of two for the Gray pointers
  parameter int FIFO_DEPTH = 8;

  // Samples of symbol s+2 written when a readout of symbol s still running is dropped
  parameter int DROP_CHECK_SAMPLES = 320;
  parameter int FIRST_SUBBAND = 40;
  parameter int LAST_SUBBAND = 473;
  parameter int ACTIVE_FIRST = 41;
  parameter int ACTIVE_LAST = 472;

  // Pilots at PILOT_FIRST + PILOT_SPACING * i, i = 0 to PILOT_COUNT - 1
  parameter int PILOT_FIRST = 41;
  parameter int PILOT_SPACING = 16;
  parameter int PILOT_COUNT = 27;
  parameter int PILOT_LAST_NEIGHBOUR = PILOT_FIRST + PILOT_SPACING * (PILOT_COUNT - 1) + 1;

endpackage
