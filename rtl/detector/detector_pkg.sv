// ============================================================================
// detector_pkg.sv : detector sizes and internal words
// ============================================================================

package detector_pkg;

  localparam int SRAM_ADDRESS_BITS = 20;
  localparam int SRAM_DATA_BITS    = 36;
  localparam int TIME_BITS         = 29;     // block times in output samples

  // ---------------------------------------------------------------------------
  // One write and one read to an SRAM, carried together across to mem
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                         write_valid;
    logic [SRAM_ADDRESS_BITS-1:0] write_address;
    logic [SRAM_DATA_BITS-1:0]    write_data;
    logic                         read_valid;
    logic [SRAM_ADDRESS_BITS-1:0] read_address;
    logic                         fence;          // read waits until earlier writes are issued
  } sram_pair_t;

  typedef struct packed {
    logic [SRAM_ADDRESS_BITS-1:0] address;
    logic [SRAM_DATA_BITS-1:0]    data;
  } sram_write_t;

  // ---------------------------------------------------------------------------
  // Corner turn
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        page;
    logic [TIME_BITS-1:0] start_time; // output sample time of the first sample
    logic [TIME_BITS-1:0] end_time;   // time of the sample after the last
    logic [12:0] last;        // offset of the last sample, N - 1 unless partial
    logic [7:0]  second;
    logic [12:0] start;       // index of the block's first sample / 256
    logic        lost;        // a block or word was lost since the last hand-off
  } page_t;

  typedef struct packed {
    logic [3:0]  tag;         // tag of the first sample
    logic        straddle;    // tag changed inside the block
    logic        invalid;     // a sample was invalid or the block started late
    logic        complete;    // the last sample arrived
  } block_status_t;

  // ---------------------------------------------------------------------------
  // Accumulation period of one slot
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        started;
    logic        active;
    logic [3:0]  tag;
    logic [7:0]  count;
    logic        invalid;
    logic [15:0] number;
    logic [7:0]  second;
    logic [12:0] start;       // index of the period's first sample / 256
    logic [TIME_BITS-1:0] start_time;
  } period_t;

  typedef struct packed {
    logic [5:0]  slot;
    logic        first;       // write without reading
    logic        last;        // feeds the peak search
    logic [TIME_BITS-1:0] end_time;
    logic [7:0]  second;      // second of the block's first sample
    logic [12:0] start;       // index of the block's first sample / 256
    logic [12:0] samples_last;  // M - 1
  } block_t;

  typedef struct packed {
    logic [5:0]  slot;
    logic        first;       // the last block is also the first, P = 1
    logic [TIME_BITS-1:0] end_time;
    logic [7:0]  second;
    logic [12:0] start;
    logic [12:0] samples_last;
    logic [12:0] bin;
    logic [35:0] sum;
    logic [48:0] total;
  } peak_t;

  // ---------------------------------------------------------------------------
  // Carrier measurement of a period's last block
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]  offset;      // own peak against the sum's peak, -1 to +1
    logic [15:0] fraction;    // 2^-15 bin, signed
    logic [15:0] phase;       // 2^-16 cycle
    logic [63:0] amplitude;   // 2^-16 lane-output LSB
  } carrier_t;

endpackage
