// Check bits of the Hsiao SEC-DED code for one table word.
module secded_encode
  import exposure_pkg::*;
#(
  parameter int DATA_WIDTH = 120
) (
  input  logic [DATA_WIDTH-1:0] data,
  output logic [7:0]            check
);

  for (genvar j = 0; j < 8; j++) begin : g_check
    localparam logic [119:0] ROW = hsiao_row(j);
    assign check[j] = ^(data & ROW[DATA_WIDTH-1:0]);
  end

endmodule
