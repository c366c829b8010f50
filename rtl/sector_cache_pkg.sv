// Shared types and constants of the sector cache.
package sector_cache_pkg;

  // SIZES
  localparam int SLOT_COUNT = 4;
  localparam int SECTOR_WORDS = 512;
  localparam int DIRECTORY_ENTRIES = 256;

  // DECODER STATUS
  localparam logic [1:0] DEC_RETRY_PENDING = 2'd2;
  localparam logic [1:0] DEC_FAILED = 2'd3;

  // DIRECTORY ENTRY
  localparam logic [1:0] ENTRY_FAILED = 2'd2;
  localparam logic [1:0] ENTRY_CRC_ERROR = 2'd3;

  localparam int ENTRY_WIDTH = 48;
  localparam int ENTRY_UPDATE_WIDTH = 26;

  typedef struct packed {
    logic [21:0] reserved;
    logic [9:0] beat_count;
    logic length_error;
    logic [7:0] track;
    logic band_member;
    logic [1:0] slot;
    logic slot_valid;
    logic [1:0] status;
    logic valid;
  } entry_t;

  // LOOKUP RESPONSE
  localparam logic [1:0] LOOKUP_HIT = 2'd0;
  localparam logic [1:0] LOOKUP_MISS = 2'd1;
  localparam logic [1:0] LOOKUP_PENDING = 2'd2;
  localparam logic [1:0] LOOKUP_FAILED = 2'd3;

  // FORMATTER KINDS
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_P = 2'd1;
  localparam logic [1:0] KIND_Q = 2'd2;

  // SLOT STATES
  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_FILLING,
    SLOT_VALID,
    SLOT_STALE,
    SLOT_CANCEL,
    SLOT_SNAPSHOT,
    SLOT_QUEUED
  } slot_state_t;

  // CRC-32
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h5253_4301;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_WINDOW = 12'h008;
  localparam logic [11:0] REG_BAND_NEXT = 12'h00C;
  localparam logic [11:0] REG_BAND_CURRENT = 12'h010;
  localparam logic [11:0] REG_COMMAND = 12'h014;
  localparam logic [11:0] REG_COMMAND_RESULT = 12'h018;
  localparam logic [11:0] REG_DIR_INDEX = 12'h020;
  localparam logic [11:0] REG_DIR_DATA_LOW = 12'h024;
  localparam logic [11:0] REG_DIR_DATA_HIGH = 12'h028;
  localparam logic [11:0] REG_DIR_MASK_LOW = 12'h02C;
  localparam logic [11:0] REG_DIR_MASK_HIGH = 12'h030;
  localparam logic [11:0] REG_DIR_ACCESS = 12'h034;
  localparam logic [11:0] REG_IRQ_PENDING = 12'h040;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h044;
  localparam logic [11:0] REG_COUNT_SECTORS_GOOD = 12'h050;
  localparam logic [11:0] REG_COUNT_CRC_ERRORS = 12'h054;
  localparam logic [11:0] REG_COUNT_LENGTH_ERRORS = 12'h058;
  localparam logic [11:0] REG_COUNT_OTHER_TRACK = 12'h05C;
  localparam logic [11:0] REG_COUNT_LOOKUPS = 12'h060;
  localparam logic [11:0] REG_COUNT_HITS = 12'h064;
  localparam logic [11:0] REG_COUNT_DEFERRED = 12'h068;
  localparam logic [11:0] REG_ACCUMULATED = 12'h080;

  localparam logic [3:0] OP_REWRITE = 4'd1;
  localparam logic [3:0] OP_FLUSH = 4'd2;

  // INTERRUPT SOURCES
  localparam int IRQ_CRC_ERROR = 0;
  localparam int IRQ_LENGTH_ERROR = 1;
  localparam int IRQ_FAILED_NOTICE = 2;
  localparam int IRQ_BAND_SWITCHED = 3;
  localparam int IRQ_FORMAT_DONE = 4;
  localparam int IRQ_OTHER_TRACK = 5;
  localparam int IRQ_MEMBER_DEFERRED = 6;
  localparam int IRQ_INIT_DONE = 7;

  // SLOT READERS
  localparam int READER_CANCEL = 0;
  localparam int READER_FORMAT = 1;
  localparam int READER_HIT = 2;
  localparam int READER_COUNT = 3;

endpackage
