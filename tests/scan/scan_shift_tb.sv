// Shift-mode run of the stitched netlist, printing the scan outputs after every shift.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int MAX_CYCLES = 8192;

  // CLOCKS
  // Both clocks shift at 10 ns, in phase.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #5.0 begin
    clk = ~clk;
    reg_clk = ~reg_clk;
  end

  // DESIGN
  logic [15:0] scan_in = '0;
  wire         event_ready;
  wire         verdict_valid;
  wire  [15:0] verdict_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [15:0] scan_out;

  exposure_bank dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .event_valid  (1'b0),
    .event_data   (128'h0),
    .event_ready  (event_ready),
    .verdict_valid(verdict_valid),
    .verdict_data (verdict_data),
    .reg_clk      (reg_clk),
    .reg_rst_n    (1'b1),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (16'h0),
    .reg_wdata    (32'h0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // SHIFT
  // scan_in changes at the falling edge, and scan_out is printed there for the shift just made.
  logic [15:0] patterns [MAX_CYCLES];
  string       pattern_file;
  int          cycles;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $error("scan_shift_tb: +patterns=FILE and +cycles=N are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $error("scan_shift_tb: %0d cycles, over %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, patterns, 0, cycles - 1);
    scan_in = patterns[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      $display("SCAN %0d %b", cycle, scan_out);
      if (cycle + 1 < cycles)
        scan_in = patterns[cycle + 1];
    end
    $finish;
  end

endmodule
