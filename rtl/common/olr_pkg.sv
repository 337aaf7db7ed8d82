// ============================================================================
// olr_pkg.sv : shared sizes, stream words and register bus types
// ============================================================================

package olr_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int NUM_CONVERTERS   = 4;
  localparam int SAMPLE_BITS      = 8;
  localparam int BRANCHES         = 128;
  localparam int SUBBANDS         = 64;     // per converter
  localparam int SLOTS            = 64;     // selected subbands
  localparam int LANE_SLOTS       = 32;     // per lane
  localparam int SUB_BITS         = 18;     // channelizer output I and Q
  localparam int FRAME_BITS       = 21;     // frame number within a second
  localparam int SECOND_TAG_BITS  = 8;      // second number modulo 256
  localparam int INDEX_BITS       = 21;     // output sample index within a second
  localparam int TAG_BITS         = 4;      // tracking update number

  // Production and simulation second lengths, in converter samples
  localparam int SAMPLES_PER_SECOND_PROD = 200_000_000;
  localparam int SAMPLES_PER_SECOND_SIM  = 320_000;

  // ---------------------------------------------------------------------------
  // Capture word (capk, through the capture FIFO to chan)
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                          valid;   // both samples good
    logic                          epoch;   // sample0 is sample 0 of a second
    logic signed [SAMPLE_BITS-1:0] sample1; // later sample
    logic signed [SAMPLE_BITS-1:0] sample0; // earlier sample
  } cap_word_t;

  // ---------------------------------------------------------------------------
  // Channelizer input, per converter (chan, every cycle)
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                          valid;
    logic                          frame_start;  // first cycle of a 64-cycle frame
    logic                          epoch;        // with frame_start, frame 0 of a second
    logic signed [SAMPLE_BITS-1:0] sample1;
    logic signed [SAMPLE_BITS-1:0] sample0;
  } chan_in_t;

  // ---------------------------------------------------------------------------
  // Channelizer output, per converter (chan, one subband a cycle)
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                       stb;
    logic                       valid;
    logic                       epoch;       // frame 0 of a second
    logic [5:0]                 subband;     // 0 first in each frame
    logic [FRAME_BITS-1:0]      frame;
    logic signed [SUB_BITS-1:0] i;
    logic signed [SUB_BITS-1:0] q;
  } sub_word_t;

  // ---------------------------------------------------------------------------
  // Lane word (selector to dechirp, chan to dsp crossing, 72 bits)
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                       valid;
    logic                       first;       // lane position 0 of a frame
    logic [4:0]                 position;    // lane position, slot = {position, lane}
    logic [SECOND_TAG_BITS-1:0] second;
    logic [FRAME_BITS-1:0]      frame;
    logic signed [SUB_BITS-1:0] i;
    logic signed [SUB_BITS-1:0] q;
  } lane_word_t;

  // ---------------------------------------------------------------------------
  // Dechirped word (dechirp to decimator, dsp)
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                       stb;
    logic                       valid;
    logic                       first;
    logic [4:0]                 position;
    logic [SECOND_TAG_BITS-1:0] second;
    logic [FRAME_BITS-1:0]      frame;
    logic [TAG_BITS-1:0]        tag;         // last tracking update applied
    logic signed [SUB_BITS-1:0] i;
    logic signed [SUB_BITS-1:0] q;
  } mix_word_t;

  // ---------------------------------------------------------------------------
  // Decimated word (decimator to recorder and detector, dsp)
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                       stb;
    logic                       valid;
    logic [4:0]                 position;
    logic [SECOND_TAG_BITS-1:0] second;
    logic [INDEX_BITS-1:0]      index;       // output sample number within the second
    logic [11:0]                decimation;  // D that produced the sample
    logic [TAG_BITS-1:0]        tag;
    logic signed [SUB_BITS-1:0] i;
    logic signed [SUB_BITS-1:0] q;
  } dec_word_t;

  // ---------------------------------------------------------------------------
  // Tracking update (detector to lane, dsp)
  // ---------------------------------------------------------------------------
  localparam int FREQ_STEP_BITS = 48;  // 2^-48 cycle per subband sample
  localparam int RATE_STEP_BITS = 40;  // 2^-72 cycle per subband sample squared

  typedef struct packed {
    logic                             stb;
    logic [5:0]                       slot;
    logic [TAG_BITS-1:0]              number;
    logic signed [FREQ_STEP_BITS-1:0] freq_step;
    logic signed [RATE_STEP_BITS-1:0] rate_step;
  } update_t;

  // ---------------------------------------------------------------------------
  // SRAM controller port (mem)
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        stb;
    logic        write;
    logic [19:0] address;
    logic [35:0] data;
  } sram_req_t;

  typedef struct packed {
    logic        stb;
    logic [35:0] data;
  } sram_rsp_t;

  // ---------------------------------------------------------------------------
  // Register bus (word addresses)
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        stb;      // one cycle
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
  } reg_req_t;

  typedef struct packed {
    logic        ack;      // one cycle, at most REG_ACK_CYCLES after stb
    logic        error;
    logic [31:0] data;
  } reg_rsp_t;

  localparam int REG_ACK_CYCLES    = 16;
  localparam int REG_TIMEOUT_CYCLES = 256;   // ctrl cycles

  // Register blocks, address[15:12]
  localparam logic [3:0] BLOCK_SYSTEM     = 4'h0;  // ctrl
  localparam logic [3:0] BLOCK_SCHEDULER  = 4'h1;  // ctrl
  localparam logic [3:0] BLOCK_NETWORK    = 4'h2;  // ctrl
  localparam logic [3:0] BLOCK_FLASH      = 4'h3;  // ctrl
  localparam logic [3:0] BLOCK_CAPTURE    = 4'h4;  // chan
  localparam logic [3:0] BLOCK_SELECTOR   = 4'h5;  // chan
  localparam logic [3:0] BLOCK_CHANNELIZER= 4'h6;  // chan
  localparam logic [3:0] BLOCK_LANE       = 4'h8;  // dsp
  localparam logic [3:0] BLOCK_DECIMATOR  = 4'h9;  // dsp
  localparam logic [3:0] BLOCK_DETECTOR   = 4'hA;  // dsp
  localparam logic [3:0] BLOCK_RECORDER   = 4'hB;  // dsp
  localparam logic [3:0] BLOCK_MEMORY     = 4'hC;  // mem

  // ---------------------------------------------------------------------------
  // Report stream (detector to network, dsp, 32-bit words)
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        stb;
    logic        last;
    logic [31:0] data;
  } report_word_t;

endpackage
