// Self-checking testbench that plays one case file from tests/cases against the exposure bank.
module exposure_bank_tb;

  // CASE FILE OPERATIONS
  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_EVENT        = 8'h01;
  localparam logic [7:0] OP_EVENT_DROP   = 8'h02;
  localparam logic [7:0] OP_UNTIL_READY  = 8'h03;
  localparam logic [7:0] OP_REG_WRITE    = 8'h04;
  localparam logic [7:0] OP_REG_READ     = 8'h05;
  localparam logic [7:0] OP_REG_WAIT     = 8'h06;
  localparam logic [7:0] OP_WAIT_READY   = 8'h07;
  localparam logic [7:0] OP_IDLE         = 8'h08;
  localparam logic [7:0] OP_CORE_RESET   = 8'h09;
  localparam logic [7:0] OP_REG_RESET    = 8'h0A;
  localparam logic [7:0] OP_BUDGET       = 8'h0B;
  localparam logic [7:0] OP_REG_PENDING  = 8'h0C;
  localparam logic [7:0] OP_EVENT_RACE   = 8'h0D;
  localparam logic [7:0] OP_EVENT_LINKED = 8'h0E;
  localparam logic [7:0] OP_REG_ALIGN    = 8'h0F;
  localparam logic [7:0] OP_UNFILLED     = 8'hFF;

  localparam int MAX_LINES = 16384;
  localparam int LATENCY = 7;
  localparam int REG_TIMEOUT = 600;      // reg_clk cycles, covers a core reset and the sweep
  localparam int READY_TIMEOUT = 5000;   // clk cycles
  localparam int DRAIN_TIMEOUT = 200;    // clk cycles
  localparam int MAX_REPORTS = 12;
  localparam int LATE_ACK_EDGES = 4;     // reg_clk edges after rst_n falls in which an earlier access may still end

  // Which value of a racing register write an event or a read back saw
  localparam logic [1:0] SEEN_OLD    = 2'd0;
  localparam logic [1:0] SEEN_NEW    = 2'd1;
  localparam logic [1:0] SEEN_EITHER = 2'd2;

  // Scoreboard entry kinds
  localparam logic [1:0] KIND_PLAIN  = 2'd0;
  localparam logic [1:0] KIND_RACE   = 2'd1;
  localparam logic [1:0] KIND_LINKED = 2'd2;

  // CLOCKS
  real period_ns = 1.2412;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.2412;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts at an odd offset, so its phase against clk drifts through the run.
  localparam real REG_PERIOD_NS = 10.0;
  realtime reg_fall_time = 0.0;

  initial begin
    #3.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  always @(negedge reg_clk) reg_fall_time = $realtime;

  // DESIGN
  logic         rst_n = 1'b1;
  logic         event_valid = 1'b0;
  logic [127:0] event_data = '0;
  logic         event_ready;
  logic         verdict_valid;
  logic [15:0]  verdict_data;
  logic         reg_rst_n = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  exposure_bank dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .event_valid   (event_valid),
    .event_data    (event_data),
    .event_ready   (event_ready),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RESULTS
  string       test_name = "";
  int          errors = 0;
  int          step = 0;
  int unsigned cycle = 0;
  int unsigned budget = 400000;
  int unsigned max_latency = 0;
  int unsigned verdicts = 0;
  int unsigned first_verdict = 0;
  int unsigned last_verdict = 0;
  int unsigned not_ready_sent = 0;
  int unsigned accesses = 0;
  logic        checking = 1'b0;

  function automatic void mismatch(input string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("MISMATCH cycle %0d step %0d: %s", cycle, step + 1, text);
  endfunction

  logic finished = 1'b0;

  // The calling process runs on after $finish in some simulators, so every caller also stops itself.
  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE latency_cycles %0d", max_latency);
    if (test_name == "workload") begin
      if (verdicts > 1 && last_verdict > first_verdict)
        $display("FIGURE events_per_kcycle %0.1f",
                 1000.0 * real'(verdicts - 1) / real'(last_verdict - first_verdict));
      else
        $display("FIGURE events_per_kcycle 0.0");
    end
    $display("FIGURE cycles %0d", cycle);
    if (repeats[0] + repeats[1] + repeats[2] != 0)
      $display("accesses met by a core reset: %0d made once, %0d made again, %0d either, %0d acknowledged in the reset up to edge %0d",
               repeats[SEEN_OLD], repeats[SEEN_NEW], repeats[SEEN_EITHER], late_acks, latest_late_ack);
    if (race_phases[0] + race_phases[1] + race_phases[2] != 0)
      $display("racing events: %0d before the request, %0d between, %0d after the acknowledge",
               race_phases[SEEN_OLD], race_phases[SEEN_EITHER], race_phases[SEEN_NEW]);
    $display("checked %0d verdicts and %0d register accesses in %0d steps", verdicts, accesses, step + 1);
    if (errors == 0 && verdicts > 0)
      $display("BENCH PASS");
    else if (errors == 0)
      $display("BENCH FAIL: no verdict was seen");
    else
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
    $finish;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // RACE WINDOW
  // A racing event is classed when it is sampled: before the latest register request rose it must see
  // the old value, after that request's acknowledge rose the new one, and in between either.
  logic       race_requested = 1'b0;
  logic       race_acknowledged = 1'b0;
  logic       phase_pending = 1'b0;
  logic [1:0] race_seen = SEEN_OLD;      // what the last racing event was found to see
  int         race_phases[3] = '{0, 0, 0};
  logic       race_reached_new = 1'b0;   // a racing event was sampled after the acknowledge

  // VERDICT SCOREBOARD
  typedef struct packed {
    logic [31:0] sample;
    logic [15:0] verdict;                // plain verdict, or the one with the old value
    logic [15:0] verdict_new;
    logic [15:0] mask;
    logic [1:0]  kind;
    logic [1:0]  phase;
    logic [31:0] step;
  } expected_t;

  expected_t expected[$];

  always @(posedge clk) begin
    if (phase_pending && expected.size() != 0) begin
      automatic logic [1:0] phase = !race_requested ? SEEN_OLD : race_acknowledged ? SEEN_NEW : SEEN_EITHER;
      expected[expected.size() - 1].phase = phase;
      race_phases[phase]++;
      if (phase == SEEN_NEW) race_reached_new = 1'b1;
    end
    phase_pending = 1'b0;
  end

  function automatic logic verdict_is(input logic [15:0] want, input logic [15:0] mask);
    return ((verdict_data ^ want) & mask) == 16'h0;
  endfunction

  function automatic void check_verdict(input expected_t head);
    logic [1:0] wanted;
    logic       old_fits;
    logic       new_fits;
    wanted = head.kind == KIND_RACE ? head.phase : head.kind == KIND_LINKED ? race_seen : SEEN_OLD;
    old_fits = verdict_is(head.verdict, head.mask);
    new_fits = verdict_is(head.verdict_new, head.mask);
    if (head.kind == KIND_RACE) begin
      if (head.verdict == head.verdict_new)
        race_seen = head.phase;
      else if (wanted != SEEN_NEW && old_fits)
        race_seen = SEEN_OLD;
      else if (wanted != SEEN_OLD && new_fits)
        race_seen = SEEN_NEW;
    end
    if ((wanted == SEEN_OLD && !old_fits) || (wanted == SEEN_NEW && !new_fits)
        || (wanted == SEEN_EITHER && !old_fits && !new_fits)) begin
      if (head.kind == KIND_PLAIN)
        mismatch($sformatf("step %0d verdict %h (tag %0d reason %0d), expected %h (tag %0d reason %0d)",
                           head.step + 1, verdict_data, verdict_data[15:6], verdict_data[4:0],
                           head.verdict, head.verdict[15:6], head.verdict[4:0]));
      else
        mismatch($sformatf("step %0d verdict %h (reason %0d), expected reason %0d with the old value or %0d with the new, %s",
                           head.step + 1, verdict_data, verdict_data[4:0], head.verdict[4:0],
                           head.verdict_new[4:0], wanted == SEEN_OLD ? "which it had to see"
                           : wanted == SEEN_NEW ? "and it had to see the new" : "either allowed"));
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if (verdict_valid === 1'b1) begin
        if (expected.size() == 0) begin
          mismatch($sformatf("verdict %h with no event outstanding", verdict_data));
        end else begin
          automatic expected_t head = expected.pop_front();
          automatic int unsigned latency = cycle - head.sample;
          if (latency > max_latency) max_latency = latency;
          if (latency != LATENCY)
            mismatch($sformatf("verdict for step %0d after %0d cycles", head.step + 1, latency));
          check_verdict(head);
          if (verdicts == 0) first_verdict = cycle;
          last_verdict = cycle;
          verdicts++;
        end
      end else if (verdict_valid !== 1'b0) begin
        mismatch("verdict_valid unknown");
      end else if (verdict_data !== 16'h0) begin
        mismatch($sformatf("verdict_data %h while verdict_valid is low", verdict_data));
      end

      while (expected.size() != 0 && cycle > expected[0].sample + LATENCY) begin
        mismatch($sformatf("no verdict for step %0d", expected[0].step + 1));
        void'(expected.pop_front());
      end

      if (cycle > budget) begin
        mismatch($sformatf("watchdog at cycle %0d", cycle));
        finish_run();
      end
    end
  end

  // REGISTER PORT CHECKS
  logic req_seen = 1'b0;
  logic reset_seen = 1'b0;
  logic ack_before = 1'b0;
  logic reg_checking = 1'b0;
  logic reg_reset_window = 1'b0;
  int   core_resets = 0;
  int   edges_since_core_reset = 1000;
  logic request_at_core_reset = 1'b0;
  int   late_acks = 0;
  int   latest_late_ack = 0;

  always @(negedge rst_n) begin
    core_resets++;
    edges_since_core_reset = 0;
    request_at_core_reset = reg_req;
  end

  always @(posedge reg_clk) begin
    req_seen <= reg_req;
    reset_seen <= reg_rst_n;
    if (edges_since_core_reset < 1000) edges_since_core_reset++;
  end

  always @(posedge reg_ack) begin
    if (race_requested) race_acknowledged = 1'b1;
  end

  // An access that the core finished just before a core reset may still be acknowledged in the first
  // edges of the reset, because its acknowledge had already entered the reg_clk domain.
  always @(negedge reg_clk) begin
    if (reg_checking) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        mismatch("reg_ack unknown");
      if (reg_ack === 1'b1 && ack_before === 1'b0) begin
        if (req_seen !== 1'b1)
          mismatch("reg_ack rose without a request");
        if (rst_n !== 1'b1 || event_ready !== 1'b1) begin
          if (request_at_core_reset === 1'b1 && edges_since_core_reset <= LATE_ACK_EDGES) begin
            late_acks++;
            if (edges_since_core_reset > latest_late_ack) latest_late_ack = edges_since_core_reset;
          end else begin
            mismatch("reg_ack rose while the core was in reset or initializing");
          end
        end
      end
      if (reg_ack === 1'b0 && ack_before === 1'b1 && req_seen !== 1'b0 && !reg_reset_window)
        mismatch("reg_ack fell while reg_req was high");
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0)
        mismatch($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (reset_seen === 1'b0 && reg_ack !== 1'b0)
        mismatch("reg_ack high after an edge in the register port reset");
    end
    ack_before = reg_ack;
  end

  // REGISTER AGENT
  logic         agent_busy = 1'b0;
  logic         agent_acked = 1'b0;
  logic [7:0]   agent_op = '0;
  logic [31:0]  agent_a = '0;
  logic [31:0]  agent_b = '0;
  logic [127:0] agent_d = '0;
  int           agent_step = 0;
  int           agent_resets = 0;       // core resets seen when the access was posted
  logic [1:0]   write_repeated = SEEN_OLD;  // whether a core reset made the last access again
  int           repeats[3] = '{0, 0, 0};

  // One access can wait behind a register port reset, so that it starts at a set edge after the release.
  logic         queued_busy = 1'b0;
  logic [7:0]   queued_op = '0;
  logic [31:0]  queued_a = '0;
  logic [31:0]  queued_b = '0;
  logic [127:0] queued_d = '0;
  int           queued_step = 0;

  task automatic reg_clear();
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // A read can expect one of two values, chosen by what the last racing event saw, or by whether the
  // write before it was made again after a core reset.
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            input logic [31:0] expect_value, input logic [31:0] expect_mask,
                            input logic add_not_ready, input logic [1:0] select,
                            input logic [31:0] expect_new, input int from_step);
    int waited;
    logic [31:0] target;
    logic [31:0] other;
    logic [1:0] wanted;
    reg_reset_window = 1'b0;
    agent_acked = 1'b0;
    reg_req = 1'b1;
    race_requested = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    agent_acked = reg_ack;
    accesses++;
    wanted = select == 2'd1 ? race_seen : select == 2'd2 ? write_repeated : SEEN_OLD;
    if (reg_ack !== 1'b1) begin
      mismatch($sformatf("step %0d: no acknowledge for address %h", from_step + 1, address));
    end else if (write) begin
      if (reg_rdata !== 32'h0)
        mismatch($sformatf("step %0d: reg_rdata %h on the acknowledge of a write", from_step + 1, reg_rdata));
    end else begin
      target = expect_value + (add_not_ready ? not_ready_sent : 0);
      other = expect_new + (add_not_ready ? not_ready_sent : 0);
      if (wanted == SEEN_NEW) target = other;
      if (((reg_rdata ^ target) & expect_mask) != 32'h0
          && !(wanted == SEEN_EITHER && ((reg_rdata ^ other) & expect_mask) == 32'h0))
        mismatch($sformatf("step %0d: read %h from %h, expected %h under mask %h%s",
                           from_step + 1, reg_rdata, address, target, expect_mask,
                           wanted == SEEN_EITHER && other != target ? $sformatf(" or %h", other) : ""));
    end
    // Acknowledged before any core reset, or while rst_n was still low, the access was made once and
    // the reset undid it. Acknowledged after the sweep, it was made again. In between, it was made
    // again only if the core saw the request once more before the request side dropped it.
    if (core_resets == agent_resets || rst_n !== 1'b1)
      write_repeated = SEEN_OLD;
    else if (event_ready === 1'b1)
      write_repeated = SEEN_NEW;
    else
      write_repeated = SEEN_EITHER;
    if (core_resets != agent_resets) repeats[write_repeated]++;
    reg_clear();
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b0)
      mismatch($sformatf("step %0d: reg_ack stuck high", from_step + 1));
  endtask

  // A reset of the register port, optionally in the middle of a request that is then abandoned, and
  // optionally with a stray request raised and dropped again in the edges after the release. The task
  // ends at the negative edge `settle` edges after the release or after the stray request.
  task automatic reg_port_reset(input int hold, input int delay, input logic with_request,
                                input logic write, input logic [15:0] address, input logic [31:0] data,
                                input logic stray, input logic stray_write, input int stray_at,
                                input int stray_edges, input logic [15:0] stray_address,
                                input logic [31:0] stray_data, input int settle);
    reg_reset_window = 1'b1;
    if (with_request) begin
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      repeat (delay) @(negedge reg_clk);
    end
    reg_rst_n = 1'b0;
    reg_clear();
    repeat (hold) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    if (stray) begin
      repeat (stray_at) @(negedge reg_clk);
      reg_req = 1'b1;
      reg_write = stray_write;
      reg_addr = stray_address;
      reg_wdata = stray_write ? stray_data : 32'h0;
      repeat (stray_edges) @(negedge reg_clk);
      reg_clear();
    end
    repeat (settle) @(negedge reg_clk);
  endtask

  initial begin
    forever begin
      @(negedge reg_clk);
      if (agent_busy) begin
        case (agent_op)
          OP_REG_WRITE: reg_access(1'b1, agent_a[15:0], agent_b, '0, '0, 1'b0, 2'd0, '0, agent_step);
          OP_REG_READ:  reg_access(1'b0, agent_a[15:0], '0, agent_b, agent_d[31:0], agent_d[32], agent_d[34:33],
                                   agent_d[95:64], agent_step);
          OP_REG_RESET: reg_port_reset(int'(agent_a[15:0]), int'(agent_b[7:0]), agent_b[8], agent_b[9],
                                       agent_d[15:0], agent_d[47:16], agent_b[10], agent_b[11],
                                       int'(agent_b[14:12]), int'(agent_b[17:15]), agent_d[63:48],
                                       agent_d[95:64], int'(agent_b[20:18]));
          default:      mismatch("register agent given an unknown operation");
        endcase
        if (queued_busy) begin
          agent_op = queued_op;
          agent_a = queued_a;
          agent_b = queued_b;
          agent_d = queued_d;
          agent_step = queued_step;
          agent_resets = core_resets;
          race_requested = 1'b0;
          race_acknowledged = 1'b0;
          queued_busy = 1'b0;
        end else begin
          agent_busy = 1'b0;
        end
      end
    end
  end

  // PLAYER
  logic [199:0] script [MAX_LINES];

  task automatic clk_steps(input int count);
    repeat (count) begin
      @(negedge clk);
      event_valid = 1'b0;
      event_data = '0;
    end
  endtask

  task automatic agent_wait();
    while (agent_busy || queued_busy) clk_steps(1);
  endtask

  task automatic core_reset(input int hold);
    clk_steps(1);
    rst_n = 1'b0;
    not_ready_sent = 0;
    // Verdicts registered after this point are discarded by the reset.
    while (expected.size() != 0 && expected[expected.size() - 1].sample + LATENCY > cycle)
      void'(expected.pop_back());
    fork
      begin
        repeat (hold) @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic send_event(input logic [127:0] word, input logic queued, input logic [15:0] verdict,
                            input logic [15:0] mask, input logic [1:0] kind, input logic [15:0] verdict_new);
    event_valid = 1'b1;
    event_data = word;
    if (queued)
      expected.push_back('{sample: cycle + 1, verdict: verdict, verdict_new: verdict_new, mask: mask,
                           kind: kind, phase: SEEN_OLD, step: step});
    phase_pending = queued && kind == KIND_RACE;
  endtask

  initial begin
    logic [7:0]   op;
    logic [31:0]  a;
    logic [31:0]  b;
    logic [127:0] d;
    int           waited;
    logic         done;

    for (int index = 0; index < MAX_LINES; index++)
      script[index] = {OP_UNFILLED, 192'h0};
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    $readmemh({"tests/cases/", test_name, ".hex"}, script);
    if (script[0][199:192] != OP_BUDGET) begin
      $display("BENCH FAIL: tests/cases/%0s.hex is missing or does not start with its budget", test_name);
      finished = 1'b1;
      $finish;
    end

    // POWER-ON RESET
    // Both resets fall just after time zero, so that their asynchronous assertion is an edge.
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2) @(negedge reg_clk);
    checking = 1'b1;
    reg_checking = 1'b1;
    reg_rst_n = 1'b1;

    // CASE
    done = 1'b0;
    while (!done) begin
      if (step >= MAX_LINES) begin
        mismatch("case file has no end");
        finish_run();
      end
      if (finished) break;
      {op, a, b, d} = script[step];
      case (op)
        OP_END: begin
          clk_steps(1);
          agent_wait();
          waited = 0;
          while (expected.size() != 0 && waited < DRAIN_TIMEOUT) begin
            clk_steps(1);
            waited++;
          end
          clk_steps(4);
          done = 1'b1;
        end

        OP_BUDGET: budget = a;

        OP_EVENT, OP_EVENT_DROP: begin
          clk_steps(int'(a[15:0]) - 1);
          @(negedge clk);
          send_event(d, op == OP_EVENT, b[15:0], b[31:16], KIND_PLAIN, b[15:0]);
        end

        OP_EVENT_RACE, OP_EVENT_LINKED: begin
          clk_steps(int'(a[15:0]) - 1);
          @(negedge clk);
          send_event(d, 1'b1, b[15:0], b[31:16], op == OP_EVENT_RACE ? KIND_RACE : KIND_LINKED, a[31:16]);
        end

        OP_UNTIL_READY: begin
          waited = 0;
          forever begin
            clk_steps(int'(a[15:0]) - 1);
            @(negedge clk);
            if (event_ready === 1'b1) begin
              event_valid = 1'b0;
              event_data = '0;
              break;
            end
            if (waited > READY_TIMEOUT) begin
              mismatch("event_ready never rose");
              finish_run();
              break;
            end
            send_event(d, 1'b1, {d[33:24], 1'b0, 5'd17}, 16'hFFFF, KIND_PLAIN, 16'h0);
            not_ready_sent++;
            waited += int'(a[15:0]);
          end
        end

        OP_REG_WRITE, OP_REG_READ, OP_REG_RESET: begin
          clk_steps(1);
          if (a[17]) begin
            if (!agent_busy || queued_busy)
              mismatch("an access can only wait behind one that is running");
            queued_op = op;
            queued_a = a;
            queued_b = b;
            queued_d = d;
            queued_step = step;
            queued_busy = 1'b1;
          end else begin
            agent_wait();
            agent_op = op;
            agent_a = a;
            agent_b = b;
            agent_d = d;
            agent_step = step;
            agent_resets = core_resets;
            race_requested = 1'b0;
            race_acknowledged = 1'b0;
            race_reached_new = 1'b0;
            agent_busy = 1'b1;
          end
          if (!a[16]) agent_wait();
        end

        // Steps until the next falling edge of reg_clk is between a and a + 1 core cycles away, so that
        // an access posted by the next line rises on reg_req a - 1 to a core cycles after it is posted.
        OP_REG_ALIGN: begin
          waited = 0;
          clk_steps(1);
          while (!(reg_fall_time + REG_PERIOD_NS - $realtime > real'(a) * period_ns
                   && reg_fall_time + REG_PERIOD_NS - $realtime <= real'(a + 1) * period_ns) && waited < 20) begin
            clk_steps(1);
            waited++;
          end
        end

        OP_REG_WAIT: begin
          clk_steps(1);
          agent_wait();
          if (a[0] && !race_reached_new)
            mismatch("the racing events ended before the acknowledge rose");
        end

        OP_REG_PENDING: begin
          if (!agent_busy || agent_acked)
            mismatch("the posted register access was acknowledged too early");
        end

        OP_WAIT_READY: begin
          waited = 0;
          clk_steps(1);
          while (event_ready !== 1'b1 && waited < READY_TIMEOUT) begin
            clk_steps(1);
            waited++;
          end
          if (event_ready !== 1'b1) begin
            mismatch("event_ready never rose");
            finish_run();
          end
        end

        OP_IDLE: clk_steps(int'(a));

        OP_CORE_RESET: core_reset(int'(a));

        default: begin
          mismatch($sformatf("unknown operation %h, the case file is damaged or missing", op));
          finish_run();
        end
      endcase
      if (!done) step++;
    end
    finish_run();
  end

endmodule
