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
  localparam logic [7:0] OP_UNFILLED     = 8'hFF;

  localparam int MAX_LINES = 16384;
  localparam int LATENCY = 7;
  localparam int REG_TIMEOUT = 600;      // reg_clk cycles, covers a core reset and the sweep
  localparam int READY_TIMEOUT = 5000;   // clk cycles
  localparam int DRAIN_TIMEOUT = 200;    // clk cycles
  localparam int MAX_REPORTS = 12;

  // CLOCKS
  real period_ns = 1.2412;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.2412;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts at an odd offset, so its phase against clk drifts through the run.
  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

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

  // VERDICT SCOREBOARD
  typedef struct packed {
    logic [31:0] sample;
    logic [15:0] verdict;
    logic [15:0] mask;
    logic [31:0] step;
  } expected_t;

  expected_t expected[$];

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
          if (((verdict_data ^ head.verdict) & head.mask) != 16'h0)
            mismatch($sformatf("step %0d verdict %h (tag %0d reason %0d), expected %h (tag %0d reason %0d)",
                               head.step + 1, verdict_data, verdict_data[15:6], verdict_data[4:0],
                               head.verdict, head.verdict[15:6], head.verdict[4:0]));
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

  always @(posedge reg_clk) begin
    req_seen <= reg_req;
    reset_seen <= reg_rst_n;
  end

  always @(negedge reg_clk) begin
    if (reg_checking) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        mismatch("reg_ack unknown");
      if (reg_ack === 1'b1 && ack_before === 1'b0) begin
        if (req_seen !== 1'b1)
          mismatch("reg_ack rose without a request");
        if (rst_n !== 1'b1 || event_ready !== 1'b1)
          mismatch("reg_ack rose while the core was in reset or initializing");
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

  task automatic reg_clear();
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            input logic [31:0] expect_value, input logic [31:0] expect_mask,
                            input logic add_not_ready, input int from_step);
    int waited;
    logic [31:0] target;
    reg_reset_window = 1'b0;
    agent_acked = 1'b0;
    reg_req = 1'b1;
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
    if (reg_ack !== 1'b1) begin
      mismatch($sformatf("step %0d: no acknowledge for address %h", from_step + 1, address));
    end else if (write) begin
      if (reg_rdata !== 32'h0)
        mismatch($sformatf("step %0d: reg_rdata %h on the acknowledge of a write", from_step + 1, reg_rdata));
    end else begin
      target = expect_value + (add_not_ready ? not_ready_sent : 0);
      if (((reg_rdata ^ target) & expect_mask) != 32'h0)
        mismatch($sformatf("step %0d: read %h from %h, expected %h under mask %h",
                           from_step + 1, reg_rdata, address, target, expect_mask));
    end
    reg_clear();
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b0)
      mismatch($sformatf("step %0d: reg_ack stuck high", from_step + 1));
  endtask

  // A reset of the register port, optionally in the middle of a request that is then abandoned.
  task automatic reg_port_reset(input int hold, input int delay, input logic with_request,
                                input logic write, input logic [15:0] address, input logic [31:0] data);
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
  endtask

  initial begin
    forever begin
      @(negedge reg_clk);
      if (agent_busy) begin
        case (agent_op)
          OP_REG_WRITE: reg_access(1'b1, agent_a[15:0], agent_b, '0, '0, 1'b0, agent_step);
          OP_REG_READ:  reg_access(1'b0, agent_a[15:0], '0, agent_b, agent_d[31:0], agent_d[32], agent_step);
          OP_REG_RESET: reg_port_reset(int'(agent_a[15:0]), int'(agent_b[7:0]), agent_b[8], agent_b[9],
                                       agent_d[15:0], agent_d[47:16]);
          default:      mismatch("register agent given an unknown operation");
        endcase
        agent_busy = 1'b0;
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
    while (agent_busy) clk_steps(1);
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
                            input logic [15:0] mask);
    event_valid = 1'b1;
    event_data = word;
    if (queued)
      expected.push_back('{sample: cycle + 1, verdict: verdict, mask: mask, step: step});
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
          send_event(d, op == OP_EVENT, b[15:0], b[31:16]);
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
            send_event(d, 1'b1, {d[33:24], 1'b0, 5'd17}, 16'hFFFF);
            not_ready_sent++;
            waited += int'(a[15:0]);
          end
        end

        OP_REG_WRITE, OP_REG_READ, OP_REG_RESET: begin
          clk_steps(1);
          agent_wait();
          agent_op = op;
          agent_a = a;
          agent_b = b;
          agent_d = d;
          agent_step = step;
          agent_busy = 1'b1;
          if (!a[16]) agent_wait();
        end

        OP_REG_WAIT: begin
          clk_steps(1);
          agent_wait();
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
