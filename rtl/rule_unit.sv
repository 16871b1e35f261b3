// One limit rule: a signed compare and its saturating reject counter.
module rule_unit (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // check stage
  input  logic        check,          // new order, rule enabled, side applies
  input  logic [41:0] result,
  input  logic [41:0] margin,
  output logic        fail,

  // reject counter
  input  logic        reject,         // the verdict names this rule
  input  logic        clear,
  output logic [31:0] count
);

  // COMPARE
  assign fail = check & ($signed(result) > $signed(margin));

  // REJECT COUNTER
  logic        count_clk;
  logic [31:0] count_q;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (reject | clear | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!reset_n || clear)
      count_q <= '0;
    else if (count_q != '1)
      count_q <= count_q + 32'd1;
  end

  assign count = count_q;

endmodule
