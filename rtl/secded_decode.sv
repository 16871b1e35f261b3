// Syndrome decode and single-bit correction of the Hsiao SEC-DED code.
module secded_decode
  import exposure_pkg::*;
#(
  parameter int DATA_WIDTH = 120
) (
  input  logic [DATA_WIDTH+7:0] codeword,   // check bits on top
  output logic [DATA_WIDTH-1:0] data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  localparam hsiao_columns_t COLUMNS = hsiao_columns();

  logic [7:0]            recomputed;
  logic [7:0]            syndrome;
  logic [DATA_WIDTH-1:0] flip;
  logic [7:0]            check_flip;

  // SYNDROME
  secded_encode #(
    .DATA_WIDTH(DATA_WIDTH)
  ) u_encode (
    .data (codeword[DATA_WIDTH-1:0]),
    .check(recomputed)
  );

  assign syndrome = codeword[DATA_WIDTH+7:DATA_WIDTH] ^ recomputed;

  // DATA BIT MATCH
  for (genvar i = 0; i < DATA_WIDTH; i++) begin : g_flip
    assign flip[i] = syndrome == COLUMNS[i];
  end

  // CHECK BIT MATCH
  for (genvar j = 0; j < 8; j++) begin : g_check_flip
    assign check_flip[j] = syndrome == 8'(1 << j);
  end

  // RESULT
  // Every column has odd weight, so an even syndrome is never correctable. With all 120 columns in use
  // every odd syndrome names a bit, and parity alone decides, which keeps the match out of the flag path.
  assign data = codeword[DATA_WIDTH-1:0] ^ flip;
  assign corrected = ^syndrome & (DATA_WIDTH == 120 || |flip || |check_flip);
  assign uncorrectable = |syndrome & !corrected;

endmodule
