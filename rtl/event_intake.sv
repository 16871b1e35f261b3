// Input and intake registers of the event port, with field decode and the early malformed checks.
module event_intake
  import exposure_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,

  // event port
  input  logic          event_valid,
  input  logic [127:0]  event_data,
  input  logic          event_ready,            // as driven on the port

  // input register, edge 0
  output logic          input_valid,
  output logic          input_ready,            // event_ready was high when the event was sampled
  output logic [10:0]   input_symbol,

  // intake register, edge 1
  output logic          intake_valid,
  output logic          intake_not_ready,
  output logic          intake_malformed,
  output logic          intake_touches_tables,
  output event_fields_t intake_fields,
  output logic [9:0]    intake_set_index
);

  logic          input_clk;
  logic [127:0]  input_data;
  logic          intake_clk;
  event_fields_t fields;
  logic          reserved_set;
  logic          zero_quantity;
  logic          malformed;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= event_valid;
    end
  end

  clock_gate u_input_gate (
    .clk      (clk),
    .enable   (event_valid),
    .scan_en  (scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= event_data;
    input_ready <= event_ready;
  end

  assign input_symbol = input_data[23:13];

  // FIELD DECODE
  assign fields.event_type = input_data[1:0];
  assign fields.side = input_data[2];
  assign fields.done = input_data[3];
  assign fields.account = input_data[12:4];
  assign fields.symbol = input_data[23:13];
  assign fields.tag = input_data[33:24];
  assign fields.quantity = input_data[57:34];
  assign fields.price = input_data[89:58];

  // EARLY MALFORMED CHECKS
  // A valid intake register means the previous event was sampled one edge before this one. A fill or
  // cancel whose notional does not fit is found only when the product is ready.
  assign reserved_set = |input_data[127:90];
  assign zero_quantity = fields.quantity == '0 && fields.event_type != EVENT_ACK;
  assign malformed = reserved_set | zero_quantity | intake_valid;

  // INTAKE REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      intake_valid <= 1'b0;
      intake_touches_tables <= 1'b0;
    end else begin
      intake_valid <= input_valid;
      intake_touches_tables <= input_valid & input_ready & !malformed;
    end
  end

  clock_gate u_intake_gate (
    .clk      (clk),
    .enable   (input_valid),
    .scan_en  (scan_en),
    .gated_clk(intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_not_ready <= !input_ready;
    intake_malformed <= malformed;
    intake_fields <= fields;
    intake_set_index <= fields.symbol[9:0] ^ {fields.account, fields.symbol[10]};
  end

  // ASSERTIONS
  // No event is taken at an edge where the core reset is asserted.
  assert property (@(posedge clk) disable iff (!reset_n) $past(reset_n) || !input_valid);

endmodule
