// Four-state run from an unknown start: no control output may be unknown once the resets have acted.
`timescale 1ns/1ps
module four_state_tb;

  localparam real CLK_PERIOD = 1.2412;
  localparam real REG_PERIOD = 10.0;
  localparam int RESET_REG_CYCLES = 12;
  localparam int SETTLE_CYCLES = 4;       // edges of each clock after the assertion before checks start
  localparam int READY_TIMEOUT = 4000;    // clk cycles after the core reset is released
  localparam int REG_TIMEOUT = 400;       // reg_clk cycles for one handshake phase
  localparam int MAX_REPORTS = 10;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // DESIGN
  logic         rst_n;
  logic         reg_rst_n;
  logic         event_valid = 1'b0;
  logic [127:0] event_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          event_ready;
  wire          verdict_valid;
  wire  [15:0]  verdict_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;

  exposure_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .event_valid  (event_valid),
    .event_data   (event_data),
    .event_ready  (event_ready),
    .verdict_valid(verdict_valid),
    .verdict_data (verdict_data),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out)
  );

  // RESULT
  int unsigned core_checked = 0;
  int unsigned reg_checked = 0;
  int unsigned unknowns = 0;
  int unsigned failures = 0;
  int unsigned events_sent = 0;
  int unsigned verdicts = 0;
  int unsigned requests = 0;
  int unsigned acknowledges = 0;
  logic [31:0] digest = '0;               // verdicts and read data, to compare the RTL run with a netlist run

  function automatic void conclude();
    $display("checked %0d clk and %0d reg_clk cycles; %0d events, %0d verdicts, %0d requests, %0d acknowledges",
             core_checked, reg_checked, events_sent, verdicts, requests, acknowledges);
    $display("digest %h", digest);
    if (unknowns != 0 || failures != 0)
      $error("FOUR-STATE FAIL: %0d unknown outputs, %0d other failures", unknowns, failures);
    else
      $display("FOUR-STATE PASS");
    $finish;
  endfunction

  // The run ends at the tenth report, because an unknown handshake would otherwise wait out every timeout.
  function automatic void report(input string text);
    unknowns++;
    $display("UNKNOWN at %0.3f ns: %s", $realtime, text);
    if (unknowns + failures >= MAX_REPORTS)
      conclude();
  endfunction

  function automatic void fail(input string text);
    failures++;
    $display("FAIL at %0.3f ns: %s", $realtime, text);
    if (unknowns + failures >= MAX_REPORTS)
      conclude();
  endfunction

  // UNKNOWN OUTPUT CHECKS
  logic core_checking = 1'b0;
  logic reg_checking = 1'b0;
  logic traffic = 1'b0;

  always @(negedge clk) begin
    if (core_checking) begin
      core_checked++;
      if ($isunknown(event_ready))
        report($sformatf("event_ready %b", event_ready));
      if ($isunknown(verdict_valid))
        report($sformatf("verdict_valid %b", verdict_valid));
      if ($isunknown(verdict_data))
        report($sformatf("verdict_data %b", verdict_data));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checking) begin
      reg_checked++;
      if ($isunknown(reg_ack))
        report($sformatf("reg_ack %b", reg_ack));
      if ($isunknown(reg_rdata))
        report($sformatf("reg_rdata %b", reg_rdata));
    end
  end

  // TRAFFIC COUNTS
  always @(negedge clk) begin
    if (traffic && verdict_valid === 1'b1) begin
      verdicts++;
      digest = {digest[30:0], digest[31]} ^ {16'h0, verdict_data};
    end
  end

  // REGISTER PORT
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    requests++;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for address %h (reg_ack %b)", address, reg_ack));
    else begin
      acknowledges++;
      digest = {digest[30:0], digest[31]} ^ reg_rdata;
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays %b after the request for %h dropped", reg_ack, address));
  endtask

  // EVENTS
  function automatic logic [127:0] order(input logic [1:0] kind, input logic side, input logic done,
                                         input logic [8:0] account, input logic [10:0] symbol,
                                         input logic [9:0] tag, input logic [23:0] quantity,
                                         input logic [31:0] price);
    logic [127:0] word;
    word = '0;
    word[1:0] = kind;
    word[2] = side;
    word[3] = done;
    word[12:4] = account;
    word[23:13] = symbol;
    word[33:24] = tag;
    word[57:34] = quantity;
    word[89:58] = price;
    return word;
  endfunction

  task automatic send(input logic [127:0] word, input int gap);
    repeat (gap - 1) @(negedge clk);
    @(negedge clk);
    event_valid = 1'b1;
    event_data = word;
    events_sent++;
    @(negedge clk);
    event_valid = 1'b0;
    event_data = '0;
  endtask

  // Events on a few accounts, with same-row hazards at the shortest spacing and a malformed word.
  task automatic event_burst(input int first_tag);
    int tag;
    tag = first_tag;
    send(order(2'd0, 1'b0, 1'b0, 9'd5, 11'd7, 10'(tag), 24'd100, 32'd250), 2);
    tag++;
    send(order(2'd1, 1'b0, 1'b0, 9'd5, 11'd7, 10'(tag), 24'd100, 32'd250), 1);
    tag++;
    send(order(2'd2, 1'b0, 1'b0, 9'd5, 11'd7, 10'(tag), 24'd40, 32'd250), 1);
    tag++;
    send(order(2'd3, 1'b0, 1'b1, 9'd5, 11'd7, 10'(tag), 24'd60, 32'd250), 1);
    tag++;
    send(order(2'd0, 1'b1, 1'b0, 9'd9, 11'd7, 10'(tag), 24'd10, 32'd260), 1);
    tag++;
    send(order(2'd0, 1'b0, 1'b0, 9'd6, 11'd1030, 10'(tag), 24'd3, 32'd99), 3);
    tag++;
    send(order(2'd2, 1'b1, 1'b1, 9'd6, 11'd1030, 10'(tag), 24'd3, 32'd99), 1);
    tag++;
    send(order(2'd0, 1'b0, 1'b0, 9'd5, 11'd7, 10'(tag), 24'd1, 32'd1) | {38'h1, 90'h0}, 1);
    tag++;
    send(order(2'd0, 1'b0, 1'b0, 9'd511, 11'd2047, 10'(tag), 24'hFFFFFF, 32'hFFFFFFFF), 4);
  endtask

  // RUN
  initial begin
    int waited;

    // Both resets asserted together from the start, as at power-on, with the clocks running.
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        core_checking = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge reg_clk);
        reg_checking = 1'b1;
      end
    join
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);

    // Releases away from either clock edge, the register port first.
    #2.1;
    reg_rst_n = 1'b1;
    #7.3;
    rst_n = 1'b1;

    // An event and a register request offered during the sweep.
    repeat (20) @(negedge clk);
    traffic = 1'b1;
    fork
      send(order(2'd0, 1'b0, 1'b0, 9'd3, 11'd4, 10'd1, 24'd1, 32'd1), 1);
      reg_access(1'b1, 16'h0001, 32'h0000_0FFF);
    join

    waited = 0;
    while (event_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (event_ready !== 1'b1) begin
      fail($sformatf("event_ready is %b %0d cycles after the core reset was released", event_ready, waited));
    end else begin
      // Limits, prices and global limits loaded while the first bursts are still rejected.
      fork
        begin
          for (int word = 0; word < 3; word++)
            reg_access(1'b1, 16'h0100 + 16'(word), 32'hFFFF_FFFF);
          reg_access(1'b1, 16'h0103, 32'h00FF_FFFF);
          reg_access(1'b1, 16'h0104, 32'd5);
          reg_access(1'b1, 16'h0104, 32'd6);
          reg_access(1'b1, 16'h0108, 32'd250);
          reg_access(1'b1, 16'h0109, 32'hFFFF_FFFF);
          reg_access(1'b1, 16'h010A, 32'h0000_003F);
          reg_access(1'b1, 16'h010B, 32'd7);
          reg_access(1'b1, 16'h0108, 32'd99);
          reg_access(1'b1, 16'h010B, 32'd1030);
          reg_access(1'b1, 16'h0011, 32'd8);
          reg_access(1'b1, 16'h0014, 32'd8);
          reg_access(1'b1, 16'h0015, 32'd8);
          reg_access(1'b1, 16'h0020, 32'hFFFF_FFFF);
          reg_access(1'b1, 16'h0021, 32'hFFFF_FFFF);
        end
        begin
          for (int burst = 0; burst < 4; burst++) begin
            event_burst(100 + 10 * burst);
            repeat (30) @(negedge clk);
          end
        end
      join

      // Bursts that pass, beside counter reads and a kill.
      fork
        begin
          reg_access(1'b1, 16'h0200, 32'h0000_0200);
          reg_access(1'b0, 16'h0000, 32'h0);
          reg_access(1'b0, 16'h0040, 32'h0);
          reg_access(1'b0, 16'h0041, 32'h0);
          reg_access(1'b0, 16'h0051, 32'h0);
          reg_access(1'b0, 16'h0056, 32'h0);
          reg_access(1'b0, 16'h0100, 32'h0);
          reg_access(1'b0, 16'h0200, 32'h0);
        end
        begin
          for (int burst = 4; burst < 16; burst++) begin
            event_burst(100 + 10 * burst);
            repeat (30) @(negedge clk);
          end
        end
      join
      repeat (20) @(negedge clk);
    end

    // TOTALS
    if (verdicts != events_sent)
      fail($sformatf("%0d verdicts for %0d events", verdicts, events_sent));
    if (acknowledges != requests)
      fail($sformatf("%0d acknowledges for %0d requests", acknowledges, requests));
    conclude();
  end

  // WATCHDOG
  initial begin
    #200000;
    fail("watchdog");
    conclude();
  end

endmodule
