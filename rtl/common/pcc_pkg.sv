// Sizes and constants shared by the slice and the top.
package pcc_pkg;

  // ARRAY
  localparam int ANTENNAS       = 32;   // per slice
  localparam int SLICES         = 8;
  localparam int RINGS          = 8;
  localparam int ANGLES         = 128;
  localparam int BATCH          = 4;    // antennas per batch
  localparam int BATCHES        = (ANTENNAS + BATCH - 1) / BATCH;

  // NUMBER FORMATS
  localparam int SAMPLE_BITS    = 10;   // I and Q each
  localparam int PHASE_BITS     = 32;
  localparam int ROT_BITS       = 11;   // rotated sample
  localparam int ACC_BITS       = 22;   // bank partial sum, I and Q each
  localparam int TOTAL_BITS     = 25;   // sum of eight slices
  localparam int MAG_BITS       = 50;   // I*I + Q*Q of the total
  localparam int RDO_BITS       = 48;

  // COEFFICIENTS
  localparam int COEF_WORDS     = 9;    // per ring
  localparam int SCALE_45       = 181;  // 1/sqrt(2) in units of 2^-8

  // PILOT STREAM
  localparam int BEATS          = 32;   // per vector
  localparam int BEAT_SAMPLES   = 8;
  localparam int BEAT_BITS      = BEAT_SAMPLES * 2 * SAMPLE_BITS;
  localparam int SLICE_BEATS    = ANTENNAS / BEAT_SAMPLES;

  // DOWNLINK BUS
  localparam int DL_BITS        = 512;

endpackage
