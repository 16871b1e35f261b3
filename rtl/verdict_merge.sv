// Reason merge, commit select and the verdict register.
module verdict_merge
  import exposure_pkg::*;
#(
  parameter int NUM_RULES = 16
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // check stage
  input  logic                          check_event,
  input  logic                          check_repair,
  input  logic                          check_state_commit,
  input  logic                          check_position_commit,
  input  logic [9:0]                    check_tag,
  input  logic                          check_not_ready,
  input  logic                          check_malformed,
  input  logic                          check_uncorrectable,
  input  logic                          check_killed,
  input  logic                          check_no_free_way,
  input  logic                          check_missing,
  input  logic                          check_range,
  input  logic [8:0]                    check_account,
  input  logic [9:0]                    check_set,
  input  logic [95:0]                   check_old_state,
  input  logic                          check_old_state_poison,
  input  logic [95:0]                   check_new_state,
  input  logic [1:0][116:0]             check_old_position,
  input  logic [1:0]                    check_old_position_poison,
  input  logic                          check_way,
  input  logic [116:0]                  check_new_way,
  input  logic [NUM_RULES-1:0]          rule_fail,

  // commit to the window
  output logic                          commit_state,
  output logic [8:0]                    commit_account,
  output logic [95:0]                   commit_state_row,
  output logic                          commit_state_poison,
  output logic                          commit_position,
  output logic [9:0]                    commit_set,
  output logic [1:0][116:0]             commit_position_word,
  output logic [1:0]                    commit_position_poison,

  // rule counters
  output logic [NUM_RULES-1:0]          rule_reject,

  // verdict, registered at edge 7
  output logic                          verdict_valid,
  output logic [15:0]                   verdict_data
);

  // REASON MERGE
  logic       structural;
  logic       accepted;
  logic [4:0] rule_reason;
  logic [4:0] reason;

  assign structural = check_not_ready | check_malformed | check_uncorrectable | check_killed
                    | check_no_free_way | check_missing | check_range;
  assign accepted = check_event & !structural & !(|rule_fail);

  always_comb begin
    rule_reason = REASON_PASS;
    for (int k = NUM_RULES; k >= 1; k--) begin
      if (rule_fail[k-1])
        rule_reason = 5'(k);
    end
  end

  always_comb begin
    if (check_not_ready)
      reason = REASON_NOT_READY;
    else if (check_malformed)
      reason = REASON_MALFORMED;
    else if (check_uncorrectable)
      reason = REASON_UNCORRECTABLE;
    else if (check_killed)
      reason = REASON_KILLED;
    else if (check_no_free_way)
      reason = REASON_NO_FREE_WAY;
    else if (check_missing)
      reason = REASON_MISSING_POSITION;
    else if (check_range)
      reason = REASON_RANGE;
    else
      reason = rule_reason;
  end

  // COMMIT SELECT
  // A rejected event writes back the forwarded row, never its own read data, and keeps any poison. A
  // repair writes its staged row or way and clears that poison flag only.
  logic       write;
  logic       freed;
  logic [1:0] write_way;

  assign write = accepted | check_repair;
  assign freed = !check_repair & (check_new_way[116:WAY_NET_LSB] == '0);
  assign write_way[0] = write & !check_way;
  assign write_way[1] = write & check_way;

  assign commit_state = check_state_commit;
  assign commit_account = check_account;
  assign commit_state_row = write ? check_new_state : check_old_state;
  assign commit_state_poison = !check_repair & check_old_state_poison;
  assign commit_position = check_position_commit;
  assign commit_set = check_set;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (!write_way[w])
        commit_position_word[w] = check_old_position[w];
      else if (freed)
        commit_position_word[w] = '0;
      else
        commit_position_word[w] = check_new_way;
      commit_position_poison[w] = check_old_position_poison[w] & !(check_repair & (check_way == 1'(w)));
    end
  end

  // CHECK STAGE REGISTER
  logic       result_clk;
  logic       result_valid_q;
  logic [9:0] result_tag_q;
  logic [4:0] result_reason_q;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (check_event | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      result_valid_q <= 1'b0;
    else
      result_valid_q <= check_event;
  end

  always_ff @(posedge result_clk) begin
    result_tag_q <= check_tag;
    result_reason_q <= reason;
  end

  always_comb begin
    for (int k = 1; k <= NUM_RULES; k++)
      rule_reject[k-1] = result_valid_q & (result_reason_q == 5'(k));
  end

  // VERDICT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n || !result_valid_q) begin
      verdict_valid <= 1'b0;
      verdict_data <= '0;
    end else begin
      verdict_valid <= 1'b1;
      verdict_data <= {result_tag_q, result_reason_q == REASON_PASS, result_reason_q};
    end
  end

endmodule
