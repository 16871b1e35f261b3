// Order notional, price times quantity, in two pipeline stages.
module notional_multiplier (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        start,         // intake register holds an event
  input  logic [31:0] price,
  input  logic [23:0] quantity,
  output logic [39:0] notional,      // registered at edge 3
  output logic        notional_fits  // product below 2^40
);

  logic             stage_one_valid;
  logic             stage_one_clk;
  logic             stage_two_clk;
  logic [2:0][39:0] partial_product;    // price times each byte of the quantity
  logic [55:0]      product;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_one_valid <= 1'b0;
    end else begin
      stage_one_valid <= start;
    end
  end

  // STAGE 1: PARTIAL PRODUCTS
  clock_gate u_stage_one_gate (
    .clk      (clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(stage_one_clk)
  );

  always_ff @(posedge stage_one_clk) begin
    for (int part = 0; part < 3; part++) begin
      partial_product[part] <= price * quantity[8*part +: 8];
    end
  end

  // STAGE 2: SUM AND FIT
  assign product = {16'b0, partial_product[0]} + {8'b0, partial_product[1], 8'b0} + {partial_product[2], 16'b0};

  clock_gate u_stage_two_gate (
    .clk      (clk),
    .enable   (stage_one_valid),
    .scan_en  (scan_en),
    .gated_clk(stage_two_clk)
  );

  always_ff @(posedge stage_two_clk) begin
    notional <= product[39:0];
    notional_fits <= product[55:40] == '0;
  end

endmodule
