// Way choice, accumulator updates, range checks and rule margins of the forward stage.
module exposure_update
  import exposure_pkg::*;
#(
  parameter int NUM_RULES = 16
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // slot and forwarded rows
  input  corrected_slot_t               slot,
  input  logic [95:0]                   state,
  input  logic                          state_poison,
  input  logic [1:0][116:0]             position,
  input  logic [1:0]                    position_poison,
  input  logic [1:0]                    way_match,
  input  logic [1:0]                    way_free,
  input  logic [95:0]                   way_fields,

  // configuration
  input  logic [15:0][4:0]              rule_shift,
  input  logic [5:0][31:0]              global_limit,

  // check stage, registered at edge 5
  output logic                          check_event,            // answered by a verdict
  output logic                          check_repair,
  output logic                          check_state_commit,
  output logic                          check_position_commit,
  output logic [9:0]                    check_tag,
  output logic                          check_new,
  output logic                          check_buy,
  output logic                          check_not_ready,
  output logic                          check_malformed,
  output logic                          check_uncorrectable,
  output logic                          check_killed,
  output logic                          check_no_free_way,
  output logic                          check_missing,
  output logic                          check_range,
  output logic [8:0]                    check_account,
  output logic [9:0]                    check_set,
  output logic [95:0]                   check_old_state,
  output logic                          check_old_state_poison,
  output logic [95:0]                   check_new_state,
  output logic [1:0][116:0]             check_old_position,
  output logic [1:0]                    check_old_position_poison,
  output logic                          check_way,
  output logic [116:0]                  check_new_way,
  output logic [NUM_RULES-1:0][41:0]    check_rule_result,
  output logic [NUM_RULES-1:0][41:0]    check_rule_margin
);

  // EVENT DECODE
  logic        is_new;
  logic        is_fill;
  logic        is_cancel;
  logic        is_buy;
  logic        is_repair;
  logic [41:0] notional;
  logic [41:0] quantity;

  assign is_repair = slot.is_repair;
  assign is_new = !is_repair & (slot.fields.event_type == EVENT_NEW);
  assign is_fill = !is_repair & (slot.fields.event_type == EVENT_FILL);
  assign is_cancel = !is_repair & (slot.fields.event_type == EVENT_CANCEL);
  assign is_buy = !slot.fields.side;
  assign notional = {2'b0, slot.notional};
  assign quantity = {18'b0, slot.fields.quantity};

  // ACCOUNT STATE UPDATE
  // An increment is subtracted as its complement plus a carry in, so that no negation precedes the adders.
  logic [39:0] open_notional;
  logic [39:0] buying_power;
  logic [15:0] open_orders;
  logic        release_order;
  logic [41:0] open_notional_step;
  logic [41:0] buying_power_step;
  logic        buying_power_down;
  logic [17:0] open_orders_step;
  logic [41:0] open_notional_sum;
  logic [41:0] buying_power_sum;
  logic [17:0] open_orders_sum;
  logic [95:0] new_state;

  assign open_notional = state[STATE_NOTIONAL_LSB +: 40];
  assign buying_power = state[STATE_BUYING_LSB +: 40];
  assign open_orders = state[STATE_ORDERS_LSB +: 16];

  assign release_order = is_fill | is_cancel;
  assign open_notional_step = is_new | release_order ? notional : '0;
  assign buying_power_step = (is_new & is_buy) | (is_fill & !is_buy) | (is_cancel & is_buy) ? notional : '0;
  assign buying_power_down = (is_fill & !is_buy) | (is_cancel & is_buy);
  assign open_orders_step = {17'b0, is_new | (release_order & slot.fields.done)};

  assign open_notional_sum = {2'b0, open_notional}
                           + (open_notional_step ^ {42{release_order}})
                           + {41'b0, release_order};
  assign buying_power_sum = {{2{buying_power[39]}}, buying_power}
                          + (buying_power_step ^ {42{buying_power_down}})
                          + {41'b0, buying_power_down};
  assign open_orders_sum = {2'b0, open_orders}
                         + (open_orders_step ^ {18{release_order}})
                         + {17'b0, release_order};

  assign new_state = is_repair ? slot.repair_row[95:0]
                               : {open_orders_sum[15:0], buying_power_sum[39:0], open_notional_sum[39:0]};

  // WAY CHOICE
  // A matching way is taken first, then the lowest free way for a new order. A repair rewrites its own way
  // with the staged row, which enters the adds in place of the forwarded way.
  logic        way_hit;
  logic        way;
  logic        no_free_way;
  logic        missing;
  logic [20:0] way_tag;

  assign way_hit = |way_match;
  assign no_free_way = is_new & !way_hit & !(|way_free);
  assign missing = !is_new & !way_hit;

  always_comb begin
    if (is_repair)
      way = slot.repair_way;
    else if (way_hit)
      way = !way_match[0];
    else
      way = !way_free[0];
  end

  assign way_tag = is_repair ? slot.repair_row[20:0] : {slot.fields.symbol, slot.fields.account, 1'b1};

  // POSITION UPDATE
  logic [95:0]  operand;
  logic [31:0]  net;
  logic [31:0]  open_buy;
  logic [31:0]  open_sell;
  logic [33:0]  net_step;
  logic [33:0]  open_buy_step;
  logic [33:0]  open_sell_step;
  logic [33:0]  net_sum;
  logic [33:0]  open_buy_sum;
  logic [33:0]  open_sell_sum;

  assign operand = way_fields | ({96{is_repair}} & slot.repair_row[116:WAY_NET_LSB]);

  assign {open_sell, open_buy, net} = operand;

  assign net_step = is_fill ? quantity[33:0] : '0;
  assign open_buy_step = is_buy & (is_new | release_order) ? quantity[33:0] : '0;
  assign open_sell_step = !is_buy & (is_new | release_order) ? quantity[33:0] : '0;

  assign net_sum = {{2{net[31]}}, net} + (net_step ^ {34{!is_buy}}) + {33'b0, !is_buy};
  assign open_buy_sum = {2'b0, open_buy} + (open_buy_step ^ {34{release_order}}) + {33'b0, release_order};
  assign open_sell_sum = {2'b0, open_sell} + (open_sell_step ^ {34{release_order}}) + {33'b0, release_order};

  // RULE RESULTS
  logic [33:0] long_position;
  logic [33:0] short_position;
  logic [41:0] notional_gap;

  assign long_position = {{2{net[31]}}, net} + {2'b0, open_buy};
  assign short_position = {2'b0, open_sell} - {{2{net[31]}}, net};
  assign notional_gap = {2'b0, open_notional} - {{2{buying_power[39]}}, buying_power};

  // RULE MARGINS
  // A rule fails when its result is greater than its margin, the scaled limit less the order's increment.
  function automatic logic [40:0] scaled_limit(input logic [31:0] field, input logic [4:0] shift);
    logic [62:0] shifted;
    shifted = {31'b0, field} << shift;
    scaled_limit = shifted[40:0];
    if (|shifted[62:41])
      scaled_limit = '1;
  endfunction

  logic [31:0] reference_price;
  logic [18:0] low_band;
  logic [18:0] high_band;
  logic        stage_clk;

  assign reference_price = slot.symbol_row[SYMBOL_REFERENCE_LSB +: 32];
  assign low_band = slot.symbol_row[SYMBOL_LOW_BAND_LSB +: 19];
  assign high_band = slot.symbol_row[SYMBOL_HIGH_BAND_LSB +: 19];

  for (genvar k = 1; k <= NUM_RULES; k++) begin : g_margin
    // Limit fields 0 to 7 of the row belong to rules 1, 2 and 5 to 10.
    localparam int FIELD = (k <= 2) ? k - 1 : k - 3;

    if (k == 3) begin : g_low_band
      logic [32:0] margin_q;

      always_ff @(posedge stage_clk)
        margin_q <= {1'b0, slot.fields.price} + {14'b0, low_band};

      assign check_rule_margin[k-1] = {9'b0, margin_q};
    end else if (k == 4) begin : g_high_band
      logic [32:0] margin_q;

      always_ff @(posedge stage_clk)
        margin_q <= {1'b0, reference_price} + {14'b0, high_band};

      assign check_rule_margin[k-1] = {9'b0, margin_q};
    end else begin : g_limit
      logic [31:0] field;
      logic [40:0] limit;

      if (k <= 10) begin : g_row_field
        assign field = {17'b0, slot.limit_row[15*FIELD +: 15]};
      end else begin : g_global_field
        assign field = global_limit[k-11];
      end

      assign limit = scaled_limit(field, rule_shift[k-1]);

      if (k == 1 || k == 2 || k == 11 || k == 12) begin : g_order
        logic [40:0] margin_q;

        always_ff @(posedge stage_clk)
          margin_q <= limit;

        assign check_rule_margin[k-1] = {1'b0, margin_q};
      end else begin : g_increment
        logic [41:0] increment;
        logic [41:0] margin_q;

        if (k == 5 || k == 6 || k == 13 || k == 14) begin : g_notional
          assign increment = notional;
        end else if (k == 9) begin : g_orders
          assign increment = 42'd1;
        end else begin : g_quantity
          assign increment = quantity;
        end

        always_ff @(posedge stage_clk)
          margin_q <= {1'b0, limit} - increment;

        assign check_rule_margin[k-1] = margin_q;
      end
    end
  end

  // STAGE REGISTER
  logic [23:0] quantity_q;
  logic [39:0] notional_q;
  logic [31:0] reference_price_q;
  logic [31:0] price_q;
  logic [33:0] long_position_q;
  logic [33:0] short_position_q;
  logic [41:0] notional_gap_q;
  logic        product_range_q;
  logic [5:0]  state_high_q;    // bits above each new field
  logic [5:0]  way_high_q;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (slot.valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_event <= 1'b0;
      check_state_commit <= 1'b0;
      check_position_commit <= 1'b0;
    end else begin
      check_event <= slot.valid & !is_repair;
      check_state_commit <= slot.valid & slot.touches_tables & !(is_repair & slot.repair_table);
      check_position_commit <= slot.valid & slot.touches_tables & !(is_repair & !slot.repair_table);
    end
  end

  always_ff @(posedge stage_clk) begin
    check_repair <= is_repair;
    check_tag <= slot.fields.tag;
    check_new <= is_new;
    check_buy <= is_buy;
    check_not_ready <= slot.not_ready;
    check_malformed <= slot.malformed | ((is_fill | is_cancel) & !slot.notional_fits);
    check_uncorrectable <= state_poison | (|position_poison) | (is_new & (slot.limit_bad | slot.symbol_bad));
    check_killed <= is_new & slot.killed;
    check_no_free_way <= no_free_way;
    check_missing <= missing;
    product_range_q <= is_new & !slot.notional_fits;
    state_high_q <= {open_orders_sum[17:16], buying_power_sum[41:40], open_notional_sum[41:40]};
    way_high_q <= {open_sell_sum[33:32], open_buy_sum[33:32], net_sum[33:32]};
    check_account <= slot.fields.account;
    check_set <= slot.set_index;
    check_old_state <= state;
    check_old_state_poison <= state_poison;
    check_new_state <= new_state;
    check_old_position <= position;
    check_old_position_poison <= position_poison;
    check_way <= way;
    check_new_way <= {open_sell_sum[31:0], open_buy_sum[31:0], net_sum[31:0], way_tag};
    quantity_q <= slot.fields.quantity;
    notional_q <= slot.notional;
    reference_price_q <= reference_price;
    price_q <= slot.fields.price;
    long_position_q <= long_position;
    short_position_q <= short_position;
    notional_gap_q <= notional_gap;
  end

  // RANGE
  // The bits above each new field are registered and tested here, in the check stage, to keep the test out
  // of the forward stage. A signed field is in range when those bits equal its sign.
  logic        buying_power_sign;
  logic        net_sign;
  logic        field_range;
  logic [42:0] notional_gap_ahead;
  logic [34:0] long_ahead;
  logic [34:0] short_ahead;

  assign buying_power_sign = check_new_state[STATE_BUYING_LSB + 39];
  assign net_sign = check_new_way[WAY_NET_LSB + 31];

  assign field_range = (state_high_q[1:0] != 2'b00)
                     | (state_high_q[3:2] != {2{buying_power_sign}})
                     | (state_high_q[5:4] != 2'b00)
                     | (way_high_q[1:0] != {2{net_sign}})
                     | (way_high_q[3:2] != 2'b00)
                     | (way_high_q[5:4] != 2'b00);

  // After a new order, buying power used less open notional stays at or above -2^39, net plus open buy at
  // or below 2^31 - 1, and net less open sell at or above -2^31.
  assign notional_gap_ahead = {notional_gap_q[41], notional_gap_q} + (check_buy ? 43'd0 : {3'b0, notional_q});
  assign long_ahead = {long_position_q[33], long_position_q} + (check_buy ? {11'b0, quantity_q} : 35'd0);
  assign short_ahead = {short_position_q[33], short_position_q} + (check_buy ? 35'd0 : {11'b0, quantity_q});

  assign check_range = product_range_q
                     | field_range
                     | (check_new & ($signed(notional_gap_ahead) > $signed(43'h80_0000_0000)))
                     | (check_new & ($signed(long_ahead) > $signed(35'h0_7fff_ffff)))
                     | (check_new & ($signed(short_ahead) > $signed(35'h0_8000_0000)));

  // CHECK OPERANDS
  for (genvar k = 1; k <= NUM_RULES; k++) begin : g_result
    if (k == 1 || k == 11) begin : g_quantity
      assign check_rule_result[k-1] = {18'b0, quantity_q};
    end else if (k == 2 || k == 12) begin : g_notional
      assign check_rule_result[k-1] = {2'b0, notional_q};
    end else if (k == 3) begin : g_low_band
      assign check_rule_result[k-1] = {10'b0, reference_price_q};
    end else if (k == 4) begin : g_high_band
      assign check_rule_result[k-1] = {10'b0, price_q};
    end else if (k == 5 || k == 13) begin : g_open_notional
      assign check_rule_result[k-1] = {2'b0, check_old_state[STATE_NOTIONAL_LSB +: 40]};
    end else if (k == 6 || k == 14) begin : g_buying_power
      assign check_rule_result[k-1] = {{2{check_old_state[STATE_BUYING_LSB + 39]}}, check_old_state[STATE_BUYING_LSB +: 40]};
    end else if (k == 7 || k == 15) begin : g_long
      assign check_rule_result[k-1] = {{8{long_position_q[33]}}, long_position_q};
    end else if (k == 8 || k == 16) begin : g_short
      assign check_rule_result[k-1] = {{8{short_position_q[33]}}, short_position_q};
    end else if (k == 9) begin : g_orders
      assign check_rule_result[k-1] = {26'b0, check_old_state[STATE_ORDERS_LSB +: 16]};
    end else begin : g_open_quantity
      logic [32:0] open_quantity_q;

      always_ff @(posedge stage_clk)
        open_quantity_q <= {1'b0, open_buy} + {1'b0, open_sell};

      assign check_rule_result[k-1] = {9'b0, open_quantity_q};
    end
  end


endmodule
