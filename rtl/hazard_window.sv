// Last three committed rows of account state and position sets, and the forward select from them.
module hazard_window
  import exposure_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // event in the forward stage
  input  logic                read_state,             // the slot uses its account state row
  input  logic                read_position,          // the slot uses its position set
  input  logic                match_ways,             // an event, which looks for its own way
  input  logic [8:0]          account,
  input  logic [10:0]         symbol,
  input  logic [9:0]          set_index,
  input  logic [95:0]         sram_state,
  input  logic                sram_state_bad,
  input  logic [1:0][116:0]   sram_position,
  input  logic [1:0]          sram_position_bad,

  // forwarded rows
  output logic [95:0]         state,
  output logic                state_poison,
  output logic [1:0][116:0]   position,
  output logic [1:0]          position_poison,
  output logic [1:0]          way_match,              // valid, account and symbol equal
  output logic [1:0]          way_free,
  output logic [95:0]         way_fields,             // net and open quantities of the lowest matching way

  // rows chosen by the check stage
  input  logic                commit_state,
  input  logic [8:0]          commit_account,
  input  logic [95:0]         commit_state_row,
  input  logic                commit_state_poison,
  input  logic                commit_position,
  input  logic [9:0]          commit_set,
  input  logic [1:0][116:0]   commit_position_word,
  input  logic [1:0]          commit_position_poison,

  // youngest entries, registered at edge 6
  output commit_t             commit,

  // landed write-backs
  input  logic                state_landed,
  input  logic [8:0]          state_landed_account,
  input  logic                position_landed,
  input  logic [9:0]          position_landed_set
);

  localparam int DEPTH = 3;

  // STATE ENTRIES
  // Entry 0 is the youngest. The entries shift only on a commit of their own kind.
  logic                          state_clk;
  logic [DEPTH-1:0]              state_valid_q;
  logic [DEPTH-1:0][8:0]         state_account_q;
  logic [DEPTH-1:0][95:0]        state_row_q;
  logic [DEPTH-1:0]              state_poison_q;

  clock_gate u_state_gate (
    .clk       (clk),
    .enable    (commit_state | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!reset_n)
      state_valid_q <= '0;
    else
      state_valid_q <= {state_valid_q[DEPTH-2:0], 1'b1};
  end

  always_ff @(posedge state_clk) begin
    state_account_q <= {state_account_q[DEPTH-2:0], commit_account};
    state_row_q <= {state_row_q[DEPTH-2:0], commit_state_row};
    state_poison_q <= {state_poison_q[DEPTH-2:0], commit_state_poison};
  end

  // POSITION ENTRIES
  logic                          position_clk;
  logic [DEPTH-1:0]              position_valid_q;
  logic [DEPTH-1:0][9:0]         position_set_q;
  logic [DEPTH-1:0][1:0][116:0]  position_word_q;
  logic [DEPTH-1:0][1:0]         position_poison_q;

  clock_gate u_position_gate (
    .clk       (clk),
    .enable    (commit_position | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!reset_n)
      position_valid_q <= '0;
    else
      position_valid_q <= {position_valid_q[DEPTH-2:0], 1'b1};
  end

  always_ff @(posedge position_clk) begin
    position_set_q <= {position_set_q[DEPTH-2:0], commit_set};
    position_word_q <= {position_word_q[DEPTH-2:0], commit_position_word};
    position_poison_q <= {position_poison_q[DEPTH-2:0], commit_position_poison};
  end

  // COMMIT STROBES
  logic state_commit_q;
  logic position_commit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_commit_q <= 1'b0;
      position_commit_q <= 1'b0;
    end else begin
      state_commit_q <= commit_state;
      position_commit_q <= commit_position;
    end
  end

  assign commit.state_valid = state_commit_q;
  assign commit.account = state_account_q[0];
  assign commit.state_row = {24'b0, state_row_q[0]};
  assign commit.state_poison = state_poison_q[0];
  assign commit.position_valid = position_commit_q;
  assign commit.set_index = position_set_q[0];
  assign commit.position_word = {3'b0, position_word_q[0][1], 3'b0, position_word_q[0][0]};
  assign commit.position_poison = position_poison_q[0];

  // STATE SELECT
  // One-hot select of the youngest matching entry; no match takes the SRAM row.
  logic [DEPTH-1:0] state_hit;
  logic [DEPTH-1:0] state_pick;
  logic             state_sram_pick;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      state_hit[i] = state_valid_q[i] & (state_account_q[i] == account);
  end

  assign state_pick[0] = state_hit[0];
  assign state_pick[1] = state_hit[1] & !state_hit[0];
  assign state_pick[2] = state_hit[2] & !state_hit[1] & !state_hit[0];
  assign state_sram_pick = !(|state_hit);

  always_comb begin
    state = {96{state_sram_pick}} & sram_state;
    state_poison = state_sram_pick & sram_state_bad;
    for (int i = 0; i < DEPTH; i++) begin
      state = state | ({96{state_pick[i]}} & state_row_q[i]);
      state_poison = state_poison | (state_pick[i] & state_poison_q[i]);
    end
  end

  // POSITION SELECT
  // The tag compares and the choice of the event's own way are made on every candidate in parallel with the
  // set compare, and only the pick of the youngest candidate follows it, so that the adds start early.
  localparam int CANDIDATES = DEPTH + 1;
  localparam int SRAM = DEPTH;

  logic [CANDIDATES-1:0][1:0][116:0]  candidate;
  logic [CANDIDATES-1:0][1:0]         candidate_poison;
  logic [CANDIDATES-1:0][1:0]         candidate_match;
  logic [CANDIDATES-1:0][95:0]        candidate_fields;
  logic [DEPTH-1:0]                   position_hit;
  logic [CANDIDATES-1:0]              position_pick;
  logic [20:0]                        way_tag;

  assign way_tag = {symbol, account, 1'b1};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      candidate[i] = position_word_q[i];
      candidate_poison[i] = position_poison_q[i];
    end
    candidate[SRAM] = sram_position;
    candidate_poison[SRAM] = sram_position_bad;
    for (int c = 0; c < CANDIDATES; c++) begin
      for (int w = 0; w < 2; w++)
        candidate_match[c][w] = match_ways & (candidate[c][w][20:0] == way_tag);
      if (candidate_match[c][0])
        candidate_fields[c] = candidate[c][0][116:WAY_NET_LSB];
      else if (candidate_match[c][1])
        candidate_fields[c] = candidate[c][1][116:WAY_NET_LSB];
      else
        candidate_fields[c] = '0;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      position_hit[i] = position_valid_q[i] & (position_set_q[i] == set_index);
  end

  assign position_pick[0] = position_hit[0];
  assign position_pick[1] = position_hit[1] & !position_hit[0];
  assign position_pick[2] = position_hit[2] & !position_hit[1] & !position_hit[0];
  assign position_pick[SRAM] = !(|position_hit);

  always_comb begin
    position = '0;
    position_poison = '0;
    way_match = '0;
    way_free = '0;
    way_fields = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      way_fields = way_fields | ({96{position_pick[c]}} & candidate_fields[c]);
      for (int w = 0; w < 2; w++) begin
        position[w] = position[w] | ({117{position_pick[c]}} & candidate[c][w]);
        position_poison[w] = position_poison[w] | (position_pick[c] & candidate_poison[c][w]);
        way_match[w] = way_match[w] | (position_pick[c] & candidate_match[c][w]);
        way_free[w] = way_free[w] | (position_pick[c] & !candidate[c][w][WAY_VALID_BIT]);
      end
    end
  end

  // MISSED-WRITE CHECK
  // Commits whose write-back has not yet reached the SRAM are tracked apart from the window. A landed
  // pulse follows the edge at which the macro wrote the row, so a write is released two cycles after its
  // pulse: a read issued before that edge, which forwards two cycles after the read, still saw the old row.
  localparam int PENDING = 4;

  logic [1:0]                    state_landed_q;
  logic [1:0][8:0]               state_landed_account_q;
  logic [PENDING-1:0]            state_pending_q;
  logic [PENDING-1:0][8:0]       state_pending_account_q;
  logic [PENDING-1:0]            state_release;
  logic [PENDING-1:0]            state_allocate;
  logic                          state_released;
  logic                          state_allocated;

  always_ff @(posedge clk) begin
    if (!reset_n)
      state_landed_q <= '0;
    else
      state_landed_q <= {state_landed_q[0], state_landed};
    state_landed_account_q <= {state_landed_account_q[0], state_landed_account};
  end

  always_comb begin
    state_release = '0;
    state_released = 1'b0;
    state_allocate = '0;
    state_allocated = 1'b0;
    for (int i = 0; i < PENDING; i++) begin
      if (state_landed_q[1] && !state_released && state_pending_q[i]
          && state_pending_account_q[i] == state_landed_account_q[1]) begin
        state_release[i] = 1'b1;
        state_released = 1'b1;
      end
      if (commit_state && !state_allocated && !state_pending_q[i]) begin
        state_allocate[i] = 1'b1;
        state_allocated = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING; i++) begin
      if (!reset_n)
        state_pending_q[i] <= 1'b0;
      else if (state_allocate[i])
        state_pending_q[i] <= 1'b1;
      else if (state_release[i])
        state_pending_q[i] <= 1'b0;
      if (state_allocate[i])
        state_pending_account_q[i] <= commit_account;
    end
  end

  logic [1:0]                    position_landed_q;
  logic [1:0][9:0]               position_landed_set_q;
  logic [PENDING-1:0]            position_pending_q;
  logic [PENDING-1:0][9:0]       position_pending_set_q;
  logic [PENDING-1:0]            position_release;
  logic [PENDING-1:0]            position_allocate;
  logic                          position_released;
  logic                          position_allocated;

  always_ff @(posedge clk) begin
    if (!reset_n)
      position_landed_q <= '0;
    else
      position_landed_q <= {position_landed_q[0], position_landed};
    position_landed_set_q <= {position_landed_set_q[0], position_landed_set};
  end

  always_comb begin
    position_release = '0;
    position_released = 1'b0;
    position_allocate = '0;
    position_allocated = 1'b0;
    for (int i = 0; i < PENDING; i++) begin
      if (position_landed_q[1] && !position_released && position_pending_q[i]
          && position_pending_set_q[i] == position_landed_set_q[1]) begin
        position_release[i] = 1'b1;
        position_released = 1'b1;
      end
      if (commit_position && !position_allocated && !position_pending_q[i]) begin
        position_allocate[i] = 1'b1;
        position_allocated = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING; i++) begin
      if (!reset_n)
        position_pending_q[i] <= 1'b0;
      else if (position_allocate[i])
        position_pending_q[i] <= 1'b1;
      else if (position_release[i])
        position_pending_q[i] <= 1'b0;
      if (position_allocate[i])
        position_pending_set_q[i] <= commit_set;
    end
  end

  logic state_stale;
  logic position_stale;

  always_comb begin
    state_stale = 1'b0;
    position_stale = 1'b0;
    for (int i = 0; i < PENDING; i++) begin
      state_stale = state_stale | (state_pending_q[i] & (state_pending_account_q[i] == account));
      position_stale = position_stale | (position_pending_q[i] & (position_pending_set_q[i] == set_index));
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!reset_n) !(read_state && state_stale) || (|state_hit));
  assert property (@(posedge clk) disable iff (!reset_n) !(read_position && position_stale) || (|position_hit));
  assert property (@(posedge clk) disable iff (!reset_n) !commit_state || state_allocated);
  assert property (@(posedge clk) disable iff (!reset_n) !commit_position || position_allocated);
  assert property (@(posedge clk) disable iff (!reset_n) !state_landed_q[1] || state_released);
  assert property (@(posedge clk) disable iff (!reset_n) !position_landed_q[1] || position_released);

endmodule
