// System-domain formats

package sys_pkg;

  import card_pkg::*;

  // Raw FIFO word, link domain to system domain
  typedef struct packed {
    logic        sop;       // 33: header 0
    logic        eop;       // 32: trailer
    logic [31:0] data;
  } raw_word_t;

  localparam int RAW_FIFO_LOG2 = 11;

  // Record kind in bits 1:0 of the first word of a segment-stream record
  typedef enum logic [1:0] {
    RECORD_SEGMENT = 2'd0,
    RECORD_RESULT  = 2'd1
  } record_kind_t;

  // First word of a result record; words 1 and 2 are zero, word 3 is {tag, 8'h00}
  typedef struct packed {
    logic [1:0]      sector;     // 31:30
    sector_status_t  status;     // 29:28
    logic [7:0]      segments;   // 27:20
    logic [17:0]     zero;       // 19:2
    record_kind_t    kind;       // 1:0
  } result_word_t;

  // Segment-stream word, pattern domain to system domain
  typedef struct packed {
    logic        first;     // 32: first word of a four-word record
    logic [31:0] data;
  } record_word_t;

  // Hold every record of a 20-trigger burst, because they wait while raw writes take every
  // SRAM cycle
  localparam int RECORD_FIFO_LOG2 = 11;

  // Fast-control message, fast-control domain to system domain
  typedef struct packed {
    fc_command_t command;   // 25:24
    tag_t        tag;
  } fc_message_t;

  localparam int MESSAGE_FIFO_LOG2 = 8;

  // Readout event record, header words
  localparam logic [7:0] EVENT_MARKER  = 8'hE7;
  localparam int         EVENT_HEADER_WORDS = 6;

  // Word 1 flags (31:24)
  typedef struct packed {
    logic [4:0] reserved;
    logic       forced;      // 26: read out by the 1 ms rule with a record still open
    logic       late_drop;   // 25: words or records for this tag dropped after it closed
    logic       accepted;    // 24: always set on the readout stream
  } event_flags_t;

  // Word 2, per-sector state
  typedef struct packed {
    logic [11:0]               reserved;    // 31:20
    logic [NUM_SECTORS-1:0]    result_seen; // 19:16
    sector_status_t [3:0]      result;      // 15:8, sector n at 2n+9:2n+8
    logic [NUM_SECTORS-1:0]    truncated;   // 7:4
    logic [NUM_SECTORS-1:0]    missing;     // 3:0
  } event_sectors_t;

  // Register block select, bits 15:12 of the byte address
  typedef enum logic [3:0] {
    BLOCK_CARD    = 4'h0,
    BLOCK_LINK0   = 4'h1,
    BLOCK_LINK1   = 4'h2,
    BLOCK_LINK2   = 4'h3,
    BLOCK_LINK3   = 4'h4,
    BLOCK_FC      = 4'h5,
    BLOCK_PATTERN = 4'h6,
    BLOCK_SRAM    = 4'h7,
    BLOCK_MAC     = 4'h8,
    BLOCK_STACK   = 4'h9,
    BLOCK_PHY_RX  = 4'hA,
    BLOCK_FLASH   = 4'hB
  } register_block_t;

  localparam int REG_WORD_BITS = 10;

endpackage
