// Shared field positions, codes and slot types of the exposure bank.
package exposure_pkg;

  // EVENT TYPES
  localparam logic [1:0] EVENT_NEW    = 2'd0;
  localparam logic [1:0] EVENT_ACK    = 2'd1;
  localparam logic [1:0] EVENT_FILL   = 2'd2;
  localparam logic [1:0] EVENT_CANCEL = 2'd3;

  // REASON CODES
  localparam logic [4:0] REASON_PASS             = 5'd0;
  localparam logic [4:0] REASON_NOT_READY        = 5'd17;
  localparam logic [4:0] REASON_MALFORMED        = 5'd18;
  localparam logic [4:0] REASON_UNCORRECTABLE    = 5'd19;
  localparam logic [4:0] REASON_KILLED           = 5'd20;
  localparam logic [4:0] REASON_NO_FREE_WAY      = 5'd21;
  localparam logic [4:0] REASON_MISSING_POSITION = 5'd22;
  localparam logic [4:0] REASON_RANGE            = 5'd23;

  // TABLE CODES
  localparam logic [1:0] TABLE_STATE     = 2'd0;
  localparam logic [1:0] TABLE_LIMITS    = 2'd1;
  localparam logic [1:0] TABLE_POSITIONS = 2'd2;
  localparam logic [1:0] TABLE_SYMBOLS   = 2'd3;

  // Check bits of the poison word; zero data with these give a syndrome of weight two.
  localparam logic [7:0] POISON_CHECK = 8'h03;

  // ACCOUNT STATE ROW
  localparam int STATE_NOTIONAL_LSB = 0;   // 40 bits, unsigned
  localparam int STATE_BUYING_LSB   = 40;  // 40 bits, two's complement
  localparam int STATE_ORDERS_LSB   = 80;  // 16 bits, unsigned

  // POSITION WAY
  localparam int WAY_VALID_BIT    = 0;
  localparam int WAY_ACCOUNT_LSB  = 1;    // 9 bits
  localparam int WAY_SYMBOL_LSB   = 10;   // 11 bits
  localparam int WAY_NET_LSB      = 21;   // 32 bits, two's complement
  localparam int WAY_OPEN_BUY_LSB = 53;   // 32 bits, unsigned
  localparam int WAY_OPEN_SELL_LSB = 85;  // 32 bits, unsigned

  // SYMBOL ROW
  localparam int SYMBOL_REFERENCE_LSB = 0;   // 32 bits
  localparam int SYMBOL_LOW_BAND_LSB  = 32;  // 19 bits
  localparam int SYMBOL_HIGH_BAND_LSB = 51;  // 19 bits

  typedef struct packed {
    logic [1:0]  event_type;
    logic        side;        // 0 buy, 1 sell
    logic        done;
    logic [8:0]  account;
    logic [10:0] symbol;
    logic [9:0]  tag;
    logic [23:0] quantity;
    logic [31:0] price;
  } event_fields_t;

  // One pipeline slot after the correct stage (edge 4).
  typedef struct packed {
    logic          valid;           // an event or a repair command
    logic          is_repair;
    logic          touches_tables;  // clear for events answered not ready or malformed
    logic          not_ready;
    logic          malformed;
    event_fields_t fields;
    logic [9:0]    set_index;
    logic          killed;
    logic [39:0]   notional;
    logic          notional_fits;   // product below 2^40
    logic [119:0]  state_row;
    logic          state_bad;       // uncorrectable
    logic [119:0]  limit_row;
    logic          limit_bad;
    logic [239:0]  position_word;   // way 1 in bits 239:120
    logic [1:0]    position_bad;
    logic [69:0]   symbol_row;
    logic          symbol_bad;
    logic          repair_table;    // 0 account state, 1 position way
    logic          repair_way;
    logic [119:0]  repair_row;
  } corrected_slot_t;

  // Rows committed at edge 6, for encoding and write-back.
  typedef struct packed {
    logic          state_valid;
    logic [8:0]    account;
    logic [119:0]  state_row;
    logic          state_poison;
    logic          position_valid;
    logic [9:0]    set_index;
    logic [239:0]  position_word;
    logic [1:0]    position_poison;
  } commit_t;

  // SEC-DED CODE
  // Hsiao columns of odd weight three or more, in ascending order within each weight.
  typedef logic [119:0][7:0] hsiao_columns_t;

  function automatic hsiao_columns_t hsiao_columns();
    hsiao_columns_t columns;
    int count;
    int weight;
    count = 0;
    columns = '0;
    for (int target = 3; target <= 7; target += 2) begin
      for (int value = 0; value < 256; value++) begin
        weight = 0;
        for (int position = 0; position < 8; position++) begin
          weight += (value >> position) & 1;
        end
        if (weight == target && count < 120) begin
          columns[count] = 8'(value);
          count++;
        end
      end
    end
    return columns;
  endfunction

  // Data bits covered by check bit j.
  function automatic logic [119:0] hsiao_row(int check_index);
    hsiao_columns_t columns;
    logic [119:0] row;
    columns = hsiao_columns();
    for (int index = 0; index < 120; index++) begin
      row[index] = columns[index][check_index];
    end
    return row;
  endfunction

endpackage
