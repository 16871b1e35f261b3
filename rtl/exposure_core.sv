// Forward select, update, rule checks, commit and verdict of the exposure bank.
module exposure_core
  import exposure_pkg::*;
#(
  parameter int NUM_RULES = 16
) (
  input  logic                   clk,
  input  logic                   reset_n,          // synchronous, from the core reset synchronizer
  input  logic                   scan_en,          // test enable of the clock gates

  // slot registered at edge 4 (correct stage output)
  input  corrected_slot_t        slot,

  // configuration from the register map
  input  logic [15:0]            rule_enable,      // bit k-1 enables rule k
  input  logic [15:0][4:0]       rule_shift,       // index k-1
  input  logic [5:0][31:0]       global_limit,     // index k-11, rules 11 to 16

  // rule reject counters, read and cleared through the register map
  output logic [15:0][31:0]      rule_count,       // index k-1; zero for rules not built
  input  logic [15:0]            rule_count_clear, // index k-1, one-cycle pulse

  // committed rows, registered at edge 6
  output commit_t                commit,

  // write-backs that have landed in the SRAMs, for the missed-write assertion
  input  logic                   state_landed,
  input  logic [8:0]             state_landed_account,
  input  logic                   position_landed,
  input  logic [9:0]             position_landed_set,

  // verdict, registered at edge 7
  output logic                   verdict_valid,
  output logic [15:0]            verdict_data      // zero while verdict_valid is low
);

  // FORWARD STAGE
  logic [95:0]            forward_state;
  logic                   forward_state_poison;
  logic [1:0][116:0]      forward_position;
  logic [1:0]             forward_position_poison;
  logic [1:0]             way_match;
  logic [1:0]             way_free;
  logic [95:0]            way_fields;

  logic                   commit_state;
  logic [8:0]             commit_account;
  logic [95:0]            commit_state_row;
  logic                   commit_state_poison;
  logic                   commit_position;
  logic [9:0]             commit_set;
  logic [1:0][116:0]      commit_position_word;
  logic [1:0]             commit_position_poison;

  hazard_window u_window (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .read_state             (slot.valid & slot.touches_tables & !(slot.is_repair & slot.repair_table)),
    .read_position          (slot.valid & slot.touches_tables & !(slot.is_repair & !slot.repair_table)),
    .match_ways             (!slot.is_repair),
    .account                (slot.fields.account),
    .symbol                 (slot.fields.symbol),
    .set_index              (slot.set_index),
    .sram_state             (slot.state_row[95:0]),
    .sram_state_bad         (slot.state_bad),
    .sram_position          ({slot.position_word[236:120], slot.position_word[116:0]}),
    .sram_position_bad      (slot.position_bad),
    .state                  (forward_state),
    .state_poison           (forward_state_poison),
    .position               (forward_position),
    .position_poison        (forward_position_poison),
    .way_match              (way_match),
    .way_free               (way_free),
    .way_fields             (way_fields),
    .commit_state           (commit_state),
    .commit_account         (commit_account),
    .commit_state_row       (commit_state_row),
    .commit_state_poison    (commit_state_poison),
    .commit_position        (commit_position),
    .commit_set             (commit_set),
    .commit_position_word   (commit_position_word),
    .commit_position_poison (commit_position_poison),
    .commit                 (commit),
    .state_landed           (state_landed),
    .state_landed_account   (state_landed_account),
    .position_landed        (position_landed),
    .position_landed_set    (position_landed_set)
  );

  logic                         check_event;
  logic                         check_repair;
  logic                         check_state_commit;
  logic                         check_position_commit;
  logic [9:0]                   check_tag;
  logic                         check_new;
  logic                         check_buy;
  logic                         check_not_ready;
  logic                         check_malformed;
  logic                         check_uncorrectable;
  logic                         check_killed;
  logic                         check_no_free_way;
  logic                         check_missing;
  logic                         check_range;
  logic [8:0]                   check_account;
  logic [9:0]                   check_set;
  logic [95:0]                  check_old_state;
  logic                         check_old_state_poison;
  logic [95:0]                  check_new_state;
  logic [1:0][116:0]            check_old_position;
  logic [1:0]                   check_old_position_poison;
  logic                         check_way;
  logic [116:0]                 check_new_way;
  logic [NUM_RULES-1:0][41:0]   check_rule_result;
  logic [NUM_RULES-1:0][41:0]   check_rule_margin;

  exposure_update #(
    .NUM_RULES (NUM_RULES)
  ) u_update (
    .clk                       (clk),
    .reset_n                   (reset_n),
    .scan_en                   (scan_en),
    .slot                      (slot),
    .state                     (forward_state),
    .state_poison              (forward_state_poison),
    .position                  (forward_position),
    .position_poison           (forward_position_poison),
    .way_match                 (way_match),
    .way_free                  (way_free),
    .way_fields                (way_fields),
    .rule_shift                (rule_shift),
    .global_limit              (global_limit),
    .check_event               (check_event),
    .check_repair              (check_repair),
    .check_state_commit        (check_state_commit),
    .check_position_commit     (check_position_commit),
    .check_tag                 (check_tag),
    .check_new                 (check_new),
    .check_buy                 (check_buy),
    .check_not_ready           (check_not_ready),
    .check_malformed           (check_malformed),
    .check_uncorrectable       (check_uncorrectable),
    .check_killed              (check_killed),
    .check_no_free_way         (check_no_free_way),
    .check_missing             (check_missing),
    .check_range               (check_range),
    .check_account             (check_account),
    .check_set                 (check_set),
    .check_old_state           (check_old_state),
    .check_old_state_poison    (check_old_state_poison),
    .check_new_state           (check_new_state),
    .check_old_position        (check_old_position),
    .check_old_position_poison (check_old_position_poison),
    .check_way                 (check_way),
    .check_new_way             (check_new_way),
    .check_rule_result         (check_rule_result),
    .check_rule_margin         (check_rule_margin)
  );

  // CHECK STAGE
  // Rules apply to new orders only. Rules 6, 7, 14 and 15 pass sells, and rules 8 and 16 pass buys.
  logic [NUM_RULES-1:0] rule_fail;
  logic [NUM_RULES-1:0] rule_reject;

  for (genvar k = 1; k <= NUM_RULES; k++) begin : g_rule
    localparam bit BUY_ONLY = (k == 6) || (k == 7) || (k == 14) || (k == 15);
    localparam bit SELL_ONLY = (k == 8) || (k == 16);

    logic side;

    if (BUY_ONLY) begin : g_buy
      assign side = check_buy;
    end else if (SELL_ONLY) begin : g_sell
      assign side = !check_buy;
    end else begin : g_both
      assign side = 1'b1;
    end

    rule_unit u_rule (
      .clk     (clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .check   (check_new & rule_enable[k-1] & side),
      .result  (check_rule_result[k-1]),
      .margin  (check_rule_margin[k-1]),
      .fail    (rule_fail[k-1]),
      .reject  (rule_reject[k-1]),
      .clear   (rule_count_clear[k-1]),
      .count   (rule_count[k-1])
    );
  end

  for (genvar k = NUM_RULES + 1; k <= 16; k++) begin : g_absent
    assign rule_count[k-1] = '0;
  end

  verdict_merge #(
    .NUM_RULES (NUM_RULES)
  ) u_merge (
    .clk                       (clk),
    .reset_n                   (reset_n),
    .scan_en                   (scan_en),
    .check_event               (check_event),
    .check_repair              (check_repair),
    .check_state_commit        (check_state_commit),
    .check_position_commit     (check_position_commit),
    .check_tag                 (check_tag),
    .check_not_ready           (check_not_ready),
    .check_malformed           (check_malformed),
    .check_uncorrectable       (check_uncorrectable),
    .check_killed              (check_killed),
    .check_no_free_way         (check_no_free_way),
    .check_missing             (check_missing),
    .check_range               (check_range),
    .check_account             (check_account),
    .check_set                 (check_set),
    .check_old_state           (check_old_state),
    .check_old_state_poison    (check_old_state_poison),
    .check_new_state           (check_new_state),
    .check_old_position        (check_old_position),
    .check_old_position_poison (check_old_position_poison),
    .check_way                 (check_way),
    .check_new_way             (check_new_way),
    .rule_fail                 (rule_fail),
    .commit_state              (commit_state),
    .commit_account            (commit_account),
    .commit_state_row          (commit_state_row),
    .commit_state_poison       (commit_state_poison),
    .commit_position           (commit_position),
    .commit_set                (commit_set),
    .commit_position_word      (commit_position_word),
    .commit_position_poison    (commit_position_poison),
    .rule_reject               (rule_reject),
    .verdict_valid             (verdict_valid),
    .verdict_data              (verdict_data)
  );

endmodule
