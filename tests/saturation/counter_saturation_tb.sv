// Unit testbench that counts the register map's counters and a rule unit's reject counter across their top.
`timescale 1ns/1ps
module counter_saturation_tb;
  import exposure_pkg::*;

  localparam real CLK_PERIOD = 1.2412;
  localparam int NUM_RULES = 16;
  localparam int RULE = 5;                  // rule k drives rule_count[k - 1]
  localparam int NUM_COUNTERS = 11;         // ten in the register map, then the rule counter
  localparam int RULE_COUNTER = 10;
  localparam longint TOP = 64'hFFFF_FFFF;
  localparam int MAX_REPORTS = 100;
  localparam int TIMEOUT_CYCLES = 20000;

  localparam logic [15:0] ADDR_CORRECTED_COUNT = 16'h0004;
  localparam logic [15:0] ADDR_UNCORRECTABLE_COUNT = 16'h0005;
  localparam logic [15:0] ADDR_REASON_COUNT = 16'h0040;

  // CLOCK
  logic clk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  // UNITS
  logic              reset_n = 1'b0;
  logic              request = 1'b0;
  logic              write = 1'b0;
  logic [15:0]       addr = '0;
  logic [31:0]       wdata = '0;
  logic [2:0]        corrected_add = '0;
  logic [2:0]        uncorrectable_add = '0;
  logic              verdict_valid = 1'b0;
  logic [4:0]        verdict_reason = '0;
  logic              reject = 1'b0;
  logic              done;
  logic [31:0]       rdata;
  logic [31:0]       rule_value;
  logic [15:0]       rule_count_clear;
  logic [15:0][31:0] rule_count;

  always_comb begin
    rule_count = '0;
    rule_count[RULE - 1] = rule_value;
  end

  reg_map #(
    .NUM_RULES (NUM_RULES)
  ) u_map (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (1'b0),
    .request              (request),
    .write                (write),
    .addr                 (addr),
    .wdata                (wdata),
    .done                 (done),
    .rdata                (rdata),
    .tables_ready         (1'b1),
    .rule_enable          (),
    .rule_shift           (),
    .global_limit         (),
    .rule_count           (rule_count),
    .rule_count_clear     (rule_count_clear),
    .verdict_valid        (verdict_valid),
    .verdict_reason       (verdict_reason),
    .kill                 (),
    .inject_bit_a         (),
    .inject_bit_b         (),
    .inject_flip_a        (),
    .inject_flip_b        (),
    .inject_table         (),
    .inject_armed         (),
    .inject_used          (1'b0),
    .corrected_add        (corrected_add),
    .uncorrectable_add    (uncorrectable_add),
    .capture_valid        (1'b0),
    .capture_table        (2'd0),
    .capture_address      (11'd0),
    .limit_commit         (),
    .limit_commit_account (),
    .limit_commit_row     (),
    .limit_commit_done    (1'b0),
    .symbol_commit        (),
    .symbol_commit_symbol (),
    .symbol_commit_row    (),
    .symbol_commit_done   (1'b0),
    .repair               (),
    .repair_table         (),
    .repair_way           (),
    .repair_address       (),
    .repair_row           (),
    .repair_taken         (1'b0)
  );

  rule_unit u_rule (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (1'b0),
    .check   (1'b0),
    .result  (42'd0),
    .margin  (42'd0),
    .fail    (),
    .reject  (reject),
    .clear   (rule_count_clear[RULE - 1]),
    .count   (rule_value)
  );

  // COUNTER NAMES AND ADDRESSES
  // Counter 0 counts corrected codewords, counter 1 uncorrectable reads, and counters 2 to 9 the verdicts
  // with reasons 0 and 17 to 23.
  function automatic logic [4:0] reason_of(input int counter);
    return (counter == 2) ? REASON_PASS : REASON_NOT_READY + 5'(counter - 3);
  endfunction

  function automatic logic [15:0] address_of(input int counter);
    if (counter == 0)
      return ADDR_CORRECTED_COUNT;
    if (counter == 1)
      return ADDR_UNCORRECTABLE_COUNT;
    if (counter == RULE_COUNTER)
      return ADDR_REASON_COUNT + 16'(RULE);
    return ADDR_REASON_COUNT + 16'(reason_of(counter));
  endfunction

  function automatic string name_of(input int counter);
    if (counter == 0)
      return "corrected count";
    if (counter == 1)
      return "uncorrectable count";
    if (counter == RULE_COUNTER)
      return $sformatf("rule %0d count", RULE);
    return $sformatf("reason %0d count", reason_of(counter));
  endfunction

  function automatic logic [31:0] value_of(input int counter);
    if (counter == RULE_COUNTER)
      return rule_value;
    return u_map.counter_value[counter];
  endfunction

  // REFERENCE
  longint expected [NUM_COUNTERS];
  int     clipped [NUM_COUNTERS];           // steps that the reference held at the top
  bit     rule_clear_pending = 1'b0;        // the register map registers the rule counter's clear

  function automatic int add_of(input int counter);
    if (counter == 0)
      return int'(corrected_add);
    if (counter == 1)
      return int'(uncorrectable_add);
    if (counter == RULE_COUNTER)
      return int'(reject);
    return int'(verdict_valid && verdict_reason == reason_of(counter));
  endfunction

  function automatic void update_reference();
    bit cleared;

    for (int c = 0; c < NUM_COUNTERS; c++) begin
      if (c == RULE_COUNTER)
        cleared = rule_clear_pending;
      else
        cleared = request && write && addr == address_of(c);

      if (!reset_n || cleared) begin
        expected[c] = 0;
      end else if (expected[c] + add_of(c) > TOP) begin
        expected[c] = TOP;
        clipped[c]++;
      end else begin
        expected[c] = expected[c] + add_of(c);
      end
    end

    rule_clear_pending = reset_n && request && write && addr == address_of(RULE_COUNTER);
  endfunction

  // RESULTS
  string       step = "";
  int          failures = 0;
  int unsigned cycles = 0;
  int unsigned reads = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("SATURATION FAIL: %s", text);
  endfunction

  function automatic void check_read();
    int counter = -1;

    reads++;
    for (int c = 0; c < NUM_COUNTERS; c++)
      if (address_of(c) == addr)
        counter = c;

    if (done !== 1'b1)
      fail($sformatf("read of 0x%04h gave no done during %s", addr, step));
    else if (counter < 0)
      fail($sformatf("read of 0x%04h names no counter", addr));
    else if (rdata !== expected[counter][31:0])
      fail($sformatf("read of %s gave 0x%08h during %s, expected 0x%08h", name_of(counter), rdata, step,
                     expected[counter][31:0]));
  endfunction

  // A counter that differs is reported once, and the reference then takes its value, so that later steps
  // are judged from where the counter really is.
  function automatic void check_counters();
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      if (value_of(c) !== expected[c][31:0]) begin
        fail($sformatf("%s is 0x%08h after %s, expected 0x%08h", name_of(c), value_of(c), step,
                       expected[c][31:0]));
        if (!$isunknown(value_of(c)))
          expected[c] = longint'(value_of(c));
      end
    end
  endfunction

  // STIMULUS
  // Every step starts at a falling edge. A read is checked in the low phase, before the rising edge that
  // the reference then follows, and every counter is compared at the next falling edge.
  task automatic tick();
    #(CLK_PERIOD / 4.0);
    if (request && !write)
      check_read();
    update_reference();

    @(negedge clk);
    cycles++;
    check_counters();

    request = 1'b0;
    write = 1'b0;
    corrected_add = '0;
    uncorrectable_add = '0;
    verdict_valid = 1'b0;
    reject = 1'b0;
  endtask

  task automatic read(input int counter);
    request = 1'b1;
    write = 1'b0;
    addr = address_of(counter);
  endtask

  task automatic clear(input int counter);
    request = 1'b1;
    write = 1'b1;
    addr = address_of(counter);
    wdata = 32'hA5A5_0001;
  endtask

  task automatic add(input int counter, input int amount);
    if (counter == 0)
      corrected_add = 3'(amount);
    else if (counter == 1)
      uncorrectable_add = 3'(amount);
    else if (counter == RULE_COUNTER)
      reject = 1'b1;
    else begin
      verdict_valid = 1'b1;
      verdict_reason = reason_of(counter);
    end
  endtask

  // One step of one counter, read through the port in the same cycle.
  task automatic count(input int counter, input int amount);
    step = $sformatf("adding %0d at 0x%08h", amount, expected[counter][31:0]);
    add(counter, amount);
    read(counter);
    tick();
  endtask

  // PRELOAD
  // Reaching the top by counting takes 2^32 events, so the register is forced to its start value for the
  // low phase of one cycle and then released, which leaves the value in place.
  logic [NUM_COUNTERS-1:0] preload_strobe = '0;
  logic [31:0]             preload_value = '0;

  for (genvar c = 0; c < 10; c++) begin : g_preload
    always @(posedge preload_strobe[c]) begin
      force u_map.g_counter[c].count_q = preload_value;
      #(CLK_PERIOD / 4.0);
      release u_map.g_counter[c].count_q;
    end
  end

  always @(posedge preload_strobe[RULE_COUNTER]) begin
    force u_rule.count_q = preload_value;
    #(CLK_PERIOD / 4.0);
    release u_rule.count_q;
  end

  task automatic preload(input int counter, input longint value);
    step = $sformatf("preload of 0x%08h", value);
    preload_value = value[31:0];
    preload_strobe[counter] = 1'b1;
    expected[counter] = value;
    tick();
    preload_strobe[counter] = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    foreach (expected[c])
      expected[c] = 0;
    foreach (clipped[c])
      clipped[c] = 0;

    // reset
    @(negedge clk);
    step = "reset";
    repeat (3)
      tick();
    reset_n = 1'b1;

    // counting from zero
    for (int n = 1; n <= 14; n++) begin
      step = $sformatf("counting from zero, cycle %0d", n);
      corrected_add = 3'(n % 8);
      uncorrectable_add = 3'(7 - n % 8);
      verdict_valid = 1'b1;
      verdict_reason = reason_of(2 + n % 8);
      reject = n[0];
      read(n % NUM_COUNTERS);
      tick();
    end

    // wide steps across the top
    // Counters 0 and 1 take up to 7 a cycle. A step lands exactly on the top, passes it by one, passes it
    // from one below, or starts there, and a step of 7 follows at the top.
    preload(0, TOP - 1);
    count(0, 3);
    for (int c = 0; c < 2; c++) begin
      for (int amount = 1; amount <= 7; amount++) begin
        automatic longint starts [4] = '{TOP - amount, TOP - amount + 1, TOP - 1, TOP};

        foreach (starts[s]) begin
          preload(c, starts[s]);
          count(c, amount);
          count(c, 7);
        end
      end
    end

    // single steps across the top
    for (int c = 2; c < NUM_COUNTERS; c++) begin
      preload(c, TOP - 2);
      repeat (4)
        count(c, 1);
    end

    // clear at the top, then count again
    // The rule counter clears one cycle after the write, because the register map registers its clear.
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      preload(c, TOP);
      step = "clearing write";
      clear(c);
      tick();
      if (c == RULE_COUNTER) begin
        step = "registered clear";
        read(c);
        tick();
      end
      count(c, (c < 2) ? 5 : 1);
      count(c, (c < 2) ? 7 : 1);
    end

    // a clear and an increment in the same cycle
    preload(0, TOP - 3);
    step = "clearing write with 7 added";
    clear(0);
    add(0, 7);
    tick();
    count(0, 2);

    preload(RULE_COUNTER, TOP);
    step = "clearing write";
    clear(RULE_COUNTER);
    tick();
    step = "registered clear with a reject";
    add(RULE_COUNTER, 1);
    tick();
    count(RULE_COUNTER, 1);

    // results
    for (int c = 0; c < NUM_COUNTERS; c++)
      if (clipped[c] == 0)
        fail($sformatf("%s never reached the top", name_of(c)));

    if (failures == 0) begin
      $display("SATURATION PASS: %0d counters held at 0x%08h and cleared, %0d cycles and %0d reads checked",
               NUM_COUNTERS, TOP[31:0], cycles, reads);
      $finish;
    end else begin
      $display("SATURATION FAIL: %0d mismatch%s in %0d cycles", failures, (failures == 1) ? "" : "es", cycles);
      $fatal(1);
    end
  end

  initial begin
    repeat (TIMEOUT_CYCLES)
      @(posedge clk);
    $display("SATURATION FAIL: the sequence did not end within %0d cycles", TIMEOUT_CYCLES);
    $fatal(1);
  end

endmodule
