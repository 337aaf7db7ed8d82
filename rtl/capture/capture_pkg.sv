// ============================================================================
// capture_pkg.sv : capture FIFO and configuration words
// ============================================================================

package capture_pkg;

  import olr_pkg::*;

  // ---------------------------------------------------------------------------
  // Release timing, chan cycles
  // ---------------------------------------------------------------------------
  localparam int FIFO_DEPTH_LOG2 = 4;
  localparam int RELEASE_DELAY   = 4;    // after the last epoch word of a group
  localparam int GROUP_WINDOW    = 4;    // arrivals 0 to 3 cycles after the first
  localparam int JOIN_EARLIEST   = 10;   // cycles ahead of the common epoch
  localparam int JOIN_LATEST     = 2;
  localparam int LEVEL_TOLERANCE = 1;    // words either side of the level at release

  // ---------------------------------------------------------------------------
  // Input delays, DELAYF taps
  // ---------------------------------------------------------------------------
  // The 1PPS starts at a quarter of the pair clock period at the nominal 25 ps
  // tap, which is also the delay the eye search prefers. The frame and data
  // pairs start at tap 0, where the search begins.
  localparam int TRIM_START      = 50;
  localparam int TRAIN_START     = 0;
  localparam int TRAIN_MIN_EYE   = 16;   // narrowest run taken as an eye
  localparam int TRAIN_HALF_BIT  = 50;   // 1.25 ns at the nominal tap

  // ---------------------------------------------------------------------------
  // Eye search result, capk to chan
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [5:0][6:0] taps;   // set on every input
    logic [6:0]      centre;
    logic [6:0]      width;  // eye, measured or a bit less the transition
    logic            found;
    logic            both;   // eye between two edges
  } train_report_t;

  // ---------------------------------------------------------------------------
  // 1PPS check result carried with each edge
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    PPS_TAKEN    = 2'd0,   // epoch set from this edge
    PPS_AGREES   = 2'd1,
    PPS_MARGINAL = 2'd2,   // one sample from the counted epoch
    PPS_MISMATCH = 2'd3    // further off, channel dropped to seek
  } pps_check_t;

  // ---------------------------------------------------------------------------
  // Capture FIFO word, capk to chan
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       aligned;     // frame pair in lock
    logic       pps;         // 1PPS edge evaluated with this word
    logic [1:0] pps_phase;   // edge position in the aligned word, 2.5 ns steps
    pps_check_t pps_check;
    cap_word_t  data;
  } fifo_word_t;

  // ---------------------------------------------------------------------------
  // Configuration word, chan to capk
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic            retrain;      // search the eye again
    logic [5:0][6:0] trim_offset;  // taps, two's complement, per input
    logic            realign;      // drop to seek, epoch from the next 1PPS
    logic            boundary;     // decision boundary, 2.5 ns
    logic [7:0]      offset;       // samples after the decision
  } config_word_t;

endpackage
