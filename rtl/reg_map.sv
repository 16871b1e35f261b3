// Register map, counters, kill bits and staging registers in the core domain.
module reg_map
  import exposure_pkg::*;
#(
  parameter int NUM_RULES = 16
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  // requests from the register port
  input  logic               request,
  input  logic               write,
  input  logic [15:0]        addr,
  input  logic [31:0]        wdata,
  output logic               done,              // one-cycle pulse; never while tables_ready is low
  output logic [31:0]        rdata,             // valid with done

  // status
  input  logic               tables_ready,

  // rule configuration and counters
  output logic [15:0]        rule_enable,
  output logic [15:0][4:0]   rule_shift,
  output logic [5:0][31:0]   global_limit,
  input  logic [15:0][31:0]  rule_count,
  output logic [15:0]        rule_count_clear,

  // verdicts, for the structural and pass counters (reasons 0 and 17 to 23)
  input  logic               verdict_valid,
  input  logic [4:0]         verdict_reason,

  // kill bits, read by the index stage
  output logic [511:0]       kill,

  // error injection
  output logic [7:0]         inject_bit_a,
  output logic [7:0]         inject_bit_b,
  output logic               inject_flip_a,
  output logic               inject_flip_b,
  output logic [1:0]         inject_table,
  output logic               inject_armed,
  input  logic               inject_used,       // one-cycle pulse: the armed flip was applied

  // table errors
  input  logic [2:0]         corrected_add,     // corrected codewords this cycle
  input  logic [2:0]         uncorrectable_add,
  input  logic               capture_valid,
  input  logic [1:0]         capture_table,
  input  logic [10:0]        capture_address,

  // limit and symbol row commits
  output logic               limit_commit,      // held until limit_commit_done
  output logic [8:0]         limit_commit_account,
  output logic [119:0]       limit_commit_row,
  input  logic               limit_commit_done,
  output logic               symbol_commit,     // held until symbol_commit_done
  output logic [10:0]        symbol_commit_symbol,
  output logic [69:0]        symbol_commit_row,
  input  logic               symbol_commit_done,

  // repair command
  output logic               repair,            // held until repair_taken
  output logic               repair_table,      // 0 account state, 1 position way
  output logic               repair_way,
  output logic [9:0]         repair_address,
  output logic [119:0]       repair_row,
  input  logic               repair_taken
);


  // ADDRESSES
  localparam logic [15:0] ADDR_STATUS              = 16'h0000;
  localparam logic [15:0] ADDR_RULE_ENABLE         = 16'h0001;
  localparam logic [15:0] ADDR_INJECT              = 16'h0002;
  localparam logic [15:0] ADDR_ERROR_CAPTURE       = 16'h0003;
  localparam logic [15:0] ADDR_CORRECTED_COUNT     = 16'h0004;
  localparam logic [15:0] ADDR_UNCORRECTABLE_COUNT = 16'h0005;
  localparam logic [15:0] ADDR_RULE_SHIFT          = 16'h0010;
  localparam logic [15:0] ADDR_GLOBAL_LIMIT        = 16'h0020;
  localparam logic [15:0] ADDR_REASON_COUNT        = 16'h0040;
  localparam logic [15:0] ADDR_LIMIT_STAGE         = 16'h0100;
  localparam logic [15:0] ADDR_LIMIT_COMMIT        = 16'h0104;
  localparam logic [15:0] ADDR_PRICE_STAGE         = 16'h0108;
  localparam logic [15:0] ADDR_PRICE_COMMIT        = 16'h010B;
  localparam logic [15:0] ADDR_REPAIR_STAGE        = 16'h0110;
  localparam logic [15:0] ADDR_REPAIR_COMMIT       = 16'h0114;
  localparam logic [15:0] ADDR_KILL                = 16'h0200;

  localparam int NUM_GLOBAL = (NUM_RULES > 10) ? NUM_RULES - 10 : 0;

  // REQUEST CONTROL
  logic start;
  logic write_start;
  logic limit_commit_write;
  logic symbol_commit_write;
  logic repair_commit_write;
  logic plain_start;
  logic limit_commit_q;
  logic symbol_commit_q;
  logic repair_q;

  // Requests wait while the tables initialize, so nothing is completed during the sweep.
  assign start = request & tables_ready & !limit_commit_q & !symbol_commit_q & !repair_q;
  assign write_start = start & write;

  assign limit_commit_write = write_start & (addr == ADDR_LIMIT_COMMIT);
  assign symbol_commit_write = write_start & (addr == ADDR_PRICE_COMMIT);
  assign repair_commit_write = write_start & (addr == ADDR_REPAIR_COMMIT);
  assign plain_start = start & !limit_commit_write & !symbol_commit_write & !repair_commit_write;

  // Plain accesses complete in the cycle they start, and the port drops the request at the next edge.
  assign done = plain_start
              | (limit_commit_q & limit_commit_done)
              | (symbol_commit_q & symbol_commit_done)
              | (repair_q & repair_taken);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      limit_commit_q <= 1'b0;
      symbol_commit_q <= 1'b0;
      repair_q <= 1'b0;
    end else begin
      limit_commit_q <= limit_commit_write | (limit_commit_q & !limit_commit_done);
      symbol_commit_q <= symbol_commit_write | (symbol_commit_q & !symbol_commit_done);
      repair_q <= repair_commit_write | (repair_q & !repair_taken);
    end
  end

  // COMMITS
  // The command word stays on wdata until the next request is captured, which is after done.
  assign limit_commit = limit_commit_q;
  assign limit_commit_account = wdata[8:0];
  assign symbol_commit = symbol_commit_q;
  assign symbol_commit_symbol = wdata[10:0];
  assign repair = repair_q;
  assign repair_address = wdata[9:0];
  assign repair_way = wdata[12];
  assign repair_table = wdata[15];

  // CONFIGURATION
  logic                      config_write;
  logic                      config_clk;
  logic [NUM_RULES-1:0]      rule_enable_q;
  logic [NUM_RULES-1:0][4:0] rule_shift_q;
  logic [19:0]               inject_fields_q;
  logic                      inject_armed_q;

  assign config_write = write_start
                      & ((addr == ADDR_RULE_ENABLE)
                       | (addr == ADDR_INJECT)
                       | (addr[15:4] == ADDR_RULE_SHIFT[15:4]));

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      rule_enable_q <= '1;
      rule_shift_q <= '0;
      inject_fields_q <= '0;
    end else begin
      if (addr == ADDR_RULE_ENABLE)
        rule_enable_q <= wdata[NUM_RULES-1:0];
      for (int k = 0; k < NUM_RULES; k++) begin
        if (addr == ADDR_RULE_SHIFT + 16'(k) && k != 2 && k != 3)
          rule_shift_q[k] <= wdata[4:0];
      end
      if (addr == ADDR_INJECT)
        inject_fields_q <= wdata[19:0];
    end
  end

  // inject_used comes one cycle after the flip that it reports. A write to INJECT at the edge of that flip
  // must keep its armed bit, so the pulse that follows such a write is ignored.
  logic                      inject_write;
  logic                      inject_written_q;

  assign inject_write = write_start & (addr == ADDR_INJECT);

  always_ff @(posedge clk) begin
    if (!reset_n)
      inject_written_q <= 1'b0;
    else
      inject_written_q <= inject_write;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      inject_armed_q <= 1'b0;
    else if (inject_write)
      inject_armed_q <= wdata[20];
    else if (inject_used && !inject_written_q)
      inject_armed_q <= 1'b0;
  end

  always_comb begin
    rule_enable = '0;
    rule_enable[NUM_RULES-1:0] = rule_enable_q;
    rule_shift = '0;
    rule_shift[NUM_RULES-1:0] = rule_shift_q;
    // The band rules take no limit field, so their shifts read as zero.
    rule_shift[2] = '0;
    rule_shift[3] = '0;
  end

  assign inject_bit_a = inject_fields_q[7:0];
  assign inject_bit_b = inject_fields_q[15:8];
  assign inject_flip_a = inject_fields_q[16];
  assign inject_flip_b = inject_fields_q[17];
  assign inject_table = inject_fields_q[19:18];
  assign inject_armed = inject_armed_q;

  // GLOBAL LIMITS
  for (genvar g = 0; g < 6; g++) begin : g_global_limit
    if (g < NUM_GLOBAL) begin : g_built
      logic        limit_clk;
      logic [31:0] limit_q;

      clock_gate u_gate (
        .clk       (clk),
        .enable    ((write_start & (addr == ADDR_GLOBAL_LIMIT + 16'(g))) | !reset_n),
        .scan_en   (scan_en),
        .gated_clk (limit_clk)
      );

      always_ff @(posedge limit_clk) begin
        if (!reset_n)
          limit_q <= '0;
        else
          limit_q <= wdata;
      end

      assign global_limit[g] = limit_q;
    end else begin : g_absent
      assign global_limit[g] = '0;
    end
  end

  // KILL BITS
  logic [15:0][31:0] kill_word;

  for (genvar w = 0; w < 16; w++) begin : g_kill
    logic        kill_clk;
    logic [31:0] kill_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((write_start & (addr == ADDR_KILL + 16'(w))) | !reset_n),
      .scan_en   (scan_en),
      .gated_clk (kill_clk)
    );

    always_ff @(posedge kill_clk) begin
      if (!reset_n)
        kill_q <= '0;
      else
        kill_q <= wdata;
    end

    assign kill_word[w] = kill_q;
  end

  assign kill = kill_word;

  // STAGING REGISTERS
  for (genvar w = 0; w < 4; w++) begin : g_limit_stage
    localparam int WIDTH = (w == 3) ? 24 : 32;

    logic             stage_clk;
    logic [WIDTH-1:0] stage_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((write_start & (addr == ADDR_LIMIT_STAGE + 16'(w))) | !reset_n),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!reset_n)
        stage_q <= '0;
      else
        stage_q <= wdata[WIDTH-1:0];
    end

    assign limit_commit_row[32*w +: WIDTH] = stage_q;
  end

  for (genvar w = 0; w < 3; w++) begin : g_price_stage
    localparam int WIDTH = (w == 2) ? 6 : 32;

    logic             stage_clk;
    logic [WIDTH-1:0] stage_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((write_start & (addr == ADDR_PRICE_STAGE + 16'(w))) | !reset_n),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!reset_n)
        stage_q <= '0;
      else
        stage_q <= wdata[WIDTH-1:0];
    end

    assign symbol_commit_row[32*w +: WIDTH] = stage_q;
  end

  for (genvar w = 0; w < 4; w++) begin : g_repair_stage
    localparam int WIDTH = (w == 3) ? 24 : 32;

    logic             stage_clk;
    logic [WIDTH-1:0] stage_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((write_start & (addr == ADDR_REPAIR_STAGE + 16'(w))) | !reset_n),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!reset_n)
        stage_q <= '0;
      else
        stage_q <= wdata[WIDTH-1:0];
    end

    assign repair_row[32*w +: WIDTH] = stage_q;
  end

  // ERROR CAPTURE
  logic        capture_clear;
  logic        capture_clk;
  logic        capture_held_q;
  logic [1:0]  capture_table_q;
  logic [10:0] capture_address_q;

  assign capture_clear = write_start & (addr == ADDR_ERROR_CAPTURE);

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_valid | capture_clear | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // A capture in the cycle of a clearing write is kept.
  always_ff @(posedge capture_clk) begin
    if (!reset_n || !capture_valid) begin
      capture_held_q <= 1'b0;
      capture_table_q <= '0;
      capture_address_q <= '0;
    end else begin
      capture_held_q <= 1'b1;
      capture_table_q <= capture_table;
      capture_address_q <= capture_address;
    end
  end

  // COUNTERS
  // Counter 0 counts corrected codewords, counter 1 uncorrectable reads, and counters 2 to 9 the verdicts
  // with reasons 0 and 17 to 23.
  logic [9:0][2:0]   counter_add;
  logic [9:0]        counter_clear;
  logic [9:0][31:0]  counter_value;
  logic [31:0][31:0] reason_word;     // 24 to 31 unused, read as zero

  assign counter_add[0] = corrected_add;
  assign counter_add[1] = uncorrectable_add;
  assign counter_clear[0] = write_start & (addr == ADDR_CORRECTED_COUNT);
  assign counter_clear[1] = write_start & (addr == ADDR_UNCORRECTABLE_COUNT);

  for (genvar i = 0; i < 8; i++) begin : g_reason_counter
    localparam logic [4:0] REASON = (i == 0) ? REASON_PASS : REASON_NOT_READY + 5'(i - 1);

    assign counter_add[2 + i] = {2'b00, verdict_valid & (verdict_reason == REASON)};
    assign counter_clear[2 + i] = write_start & (addr == ADDR_REASON_COUNT + 16'(REASON));
    assign reason_word[REASON] = counter_value[2 + i];
  end

  // The clear wins over an increment in the same cycle, and that increment is lost.
  for (genvar c = 0; c < 10; c++) begin : g_counter
    logic        count_clk;
    logic [32:0] sum;
    logic [31:0] count_q;

    assign sum = {1'b0, count_q} + 33'(counter_add[c]);

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((|counter_add[c]) | counter_clear[c] | !reset_n),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!reset_n || counter_clear[c])
        count_q <= '0;
      else if (sum[32])
        count_q <= '1;
      else
        count_q <= sum[31:0];
    end

    assign counter_value[c] = count_q;
  end

  assign reason_word[31:24] = '0;

  // RULE COUNTERS
  for (genvar k = 0; k < 16; k++) begin : g_rule_count
    assign reason_word[k + 1] = rule_count[k];

    if (k < NUM_RULES) begin : g_built
      logic clear_q;

      always_ff @(posedge clk) begin
        if (!reset_n)
          clear_q <= 1'b0;
        else
          clear_q <= write_start & (addr == ADDR_REASON_COUNT + 16'(k + 1));
      end

      assign rule_count_clear[k] = clear_q;
    end else begin : g_absent
      assign rule_count_clear[k] = 1'b0;
    end
  end

  // READ DATA
  logic [31:0]  status_word;
  logic [31:0]  read_word;
  logic [127:0] limit_stage_words;
  logic [127:0] price_stage_words;
  logic [255:0] global_limit_words;
  logic [127:0] repair_stage_words;

  assign status_word = {19'b0, 5'(NUM_RULES), 7'b0, tables_ready};
  assign limit_stage_words = {8'b0, limit_commit_row};
  assign price_stage_words = {58'b0, symbol_commit_row};
  assign global_limit_words = {64'b0, global_limit};
  assign repair_stage_words = {8'b0, repair_row};

  always_comb begin
    case (addr) inside
      ADDR_STATUS:
        read_word = status_word;
      ADDR_RULE_ENABLE:
        read_word = {16'b0, rule_enable};
      ADDR_INJECT:
        read_word = {11'b0, inject_armed_q, inject_fields_q};
      ADDR_ERROR_CAPTURE:
        read_word = {16'b0, capture_held_q, 1'b0, capture_table_q, 1'b0, capture_address_q};
      ADDR_CORRECTED_COUNT:
        read_word = counter_value[0];
      ADDR_UNCORRECTABLE_COUNT:
        read_word = counter_value[1];
      [ADDR_RULE_SHIFT:ADDR_RULE_SHIFT + 16'd15]:
        read_word = {27'b0, rule_shift[addr[3:0]]};
      [ADDR_GLOBAL_LIMIT:ADDR_GLOBAL_LIMIT + 16'd5]:
        read_word = global_limit_words[32*addr[2:0] +: 32];
      [ADDR_REASON_COUNT:ADDR_REASON_COUNT + 16'd23]:
        read_word = reason_word[addr[4:0]];
      [ADDR_LIMIT_STAGE:ADDR_LIMIT_STAGE + 16'd3]:
        read_word = limit_stage_words[32*addr[1:0] +: 32];
      [ADDR_PRICE_STAGE:ADDR_PRICE_STAGE + 16'd2]:
        read_word = price_stage_words[32*addr[1:0] +: 32];
      [ADDR_REPAIR_STAGE:ADDR_REPAIR_STAGE + 16'd3]:
        read_word = repair_stage_words[32*addr[1:0] +: 32];
      [ADDR_KILL:ADDR_KILL + 16'd15]:
        read_word = kill_word[addr[3:0]];
      default:
        read_word = '0;
    endcase
  end

  assign rdata = write ? '0 : read_word;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!reset_n) !done || tables_ready);

endmodule
