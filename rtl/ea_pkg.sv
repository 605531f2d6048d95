// ============================================================================
// ea_pkg.sv : shared types and functions of the engine
// ============================================================================

package ea_pkg;

  // --------------------------------------------------------------------------
  // Operation kinds
  // --------------------------------------------------------------------------

  // Event kinds take the four low codes
  localparam logic [2:0] OP_COMMAND       = 3'd0;
  localparam logic [2:0] OP_STAMP         = 3'd1;
  localparam logic [2:0] OP_RESPONSE      = 3'd2;
  localparam logic [2:0] OP_ABORT         = 3'd3;
  localparam logic [2:0] OP_SWEEP         = 3'd4;
  localparam logic [2:0] OP_READ_EXCHANGE = 3'd5;
  localparam logic [2:0] OP_READ_ITL      = 3'd6;
  localparam logic [2:0] OP_READ_FLOW     = 3'd7;

  // Exchange state codes
  localparam logic [1:0] STATE_FREE       = 2'd0;
  localparam logic [1:0] STATE_OPEN       = 2'd1;
  localparam logic [1:0] STATE_STAMPED    = 2'd2;
  localparam logic [1:0] STATE_UNTRACKED  = 2'd3;

  // Register port table codes
  localparam logic [1:0] TABLE_EXCHANGE   = 2'd0;
  localparam logic [1:0] TABLE_ITL        = 2'd1;

  // --------------------------------------------------------------------------
  // Table words
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [53:0] key_high;
    logic        direction;
    logic [1:0]  code;
    logic [9:0]  flow_slot;
    logic [31:0] command_time;
    logic [28:0] first_delay;
  } exchange_word_t;

  // Upper 75 bits of an ITL word, the rest is zero
  typedef struct packed {
    logic [63:0] key;
    logic        valid;
    logic [9:0]  flow_slot;
  } itl_word_t;

  typedef struct packed {
    logic [23:0] worst;
    logic [35:0] first_sum;
    logic [35:0] completion_sum;
    logic [15:0] write_count;
    logic [15:0] read_count;
  } flow_record_t;

  // --------------------------------------------------------------------------
  // Pipeline payloads
  // --------------------------------------------------------------------------

  // One operation from issue to decide
  // lookup_index holds the ITL index of a command, or the flow slot of a
  // record read.
  typedef struct packed {
    logic [2:0]  kind;
    logic        direction;
    logic        clear;
    logic [53:0] key_high;
    logic [15:0] lun;
    logic [31:0] timestamp;
    logic [9:0]  exchange_index;
    logic [9:0]  lookup_index;
  } operation_t;

  // One flow access from decide to update
  typedef struct packed {
    logic        response;
    logic        clear;
    logic        direction;
    logic [9:0]  slot;
    logic [31:0] latency;
    logic [28:0] first_delay;
  } flow_request_t;

  // --------------------------------------------------------------------------
  // Table index of a 64-bit key
  // --------------------------------------------------------------------------

  function automatic logic [9:0] key_index(input logic [63:0] key);
    logic [9:0] fold;
    fold = key[19:10] ^ key[29:20] ^ key[39:30] ^ key[49:40] ^ key[59:50] ^ {6'd0, key[63:60]};
    return key[9:0] ^ fold;
  endfunction

  // Bank select, one-hot
  function automatic logic [3:0] bank_decode(input logic [1:0] bank);
    return 4'b0001 << bank;
  endfunction

endpackage
