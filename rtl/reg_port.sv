// Four-phase register port handshake between reg_clk and the core clock.
module reg_port (
  // register port domain
  input  logic        reg_clk,
  input  logic        reg_reset_n,      // synchronous, from the reg_clk reset synchronizer
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,        // zero while reg_ack is low

  // core domain
  input  logic        clk,
  input  logic        reset_n,          // synchronous, from the core reset synchronizer
  input  logic        scan_en,
  output logic        core_request,     // held until core_done, then dropped
  output logic        core_write,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,        // one-cycle pulse: the access is complete
  input  logic [31:0] core_rdata        // valid with core_done
);

  // REQUEST SIDE
  logic        ack_sync;
  logic        request_q;
  logic        response_q;              // read data captured, reg_ack rises next
  logic        reg_ack_q;
  logic        start;
  logic        ack_seen;
  logic        command_clk;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;

  // A new request is not passed on while the core still shows an acknowledge, which after a register
  // port reset can belong to the abandoned request.
  assign start = reg_req & !request_q & !response_q & !reg_ack_q & !ack_sync;
  assign ack_seen = request_q & ack_sync;

  clock_gate u_command_gate (
    .clk       (reg_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request_q <= 1'b0;
      response_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end else begin
      request_q <= start | (request_q & !ack_sync);
      response_q <= ack_seen;
      reg_ack_q <= response_q | (reg_ack_q & reg_req);
    end
  end

  // CORE SIDE
  logic        request_sync;
  logic        capture;
  logic        finish;
  logic        core_request_q;
  logic        abandoned_q;             // the request dropped while the core was busy with it
  logic        ack_q;
  logic        core_command_clk;
  logic        core_write_q;
  logic [15:0] core_addr_q;
  logic [31:0] core_wdata_q;
  logic        hold_clk;
  logic [31:0] rdata_hold_q;

  sync_2ff u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (request_q),
    .q       (request_sync)
  );

  assign capture = request_sync & !core_request_q & !ack_q;
  assign finish = core_request_q & core_done;

  clock_gate u_core_command_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (core_command_clk)
  );

  always_ff @(posedge core_command_clk) begin
    core_write_q <= write_q;
    core_addr_q <= addr_q;
    core_wdata_q <= wdata_q;
  end

  // An access whose request dropped before it finished was abandoned by a register port reset. It still
  // completes, but raises no acknowledge, so a new request raised meanwhile is captured afresh.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_request_q <= 1'b0;
      abandoned_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      core_request_q <= capture | (core_request_q & !core_done);
      abandoned_q <= !capture & (abandoned_q | (core_request_q & !request_sync));
      ack_q <= request_sync & (ack_q | (finish & !abandoned_q));
    end
  end

  // Read data have no reset and change only when an access finishes, so a core reset cannot disturb a
  // word that the request side is about to capture.
  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    rdata_hold_q <= core_rdata;
  end

  assign core_request = core_request_q;
  assign core_write = core_write_q;
  assign core_addr = core_addr_q;
  assign core_wdata = core_wdata_q;

  // ACKNOWLEDGE SYNCHRONIZER
  sync_2ff u_ack_sync (
    .clk     (reg_clk),
    .reset_n (reg_reset_n),
    .d       (ack_q),
    .q       (ack_sync)
  );

  // READ DATA RETURN
  logic        read_data_clk;
  logic [31:0] read_data_q;
  logic        rdata_clk;
  logic [31:0] reg_rdata_q;

  clock_gate u_read_data_gate (
    .clk       (reg_clk),
    .enable    (ack_seen),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data_q <= rdata_hold_q;
  end

  // The output register is loaded as reg_ack rises and cleared as it falls, so reg_rdata is zero
  // whenever reg_ack is low.
  clock_gate u_rdata_gate (
    .clk       (reg_clk),
    .enable    (response_q | (reg_ack_q & !reg_req) | !reg_reset_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!reg_reset_n || !response_q)
      reg_rdata_q <= '0;
    else
      reg_rdata_q <= read_data_q;
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

  // ASSERTIONS
  assert property (@(posedge reg_clk) disable iff (!reg_reset_n)
    !reg_ack || $past(reg_ack) || $past(reg_reset_n));
  assert property (@(posedge reg_clk) disable iff (!reg_reset_n) reg_ack || reg_rdata == '0);
  assert property (@(posedge clk) disable iff (!reset_n) !core_done || core_request);

endmodule
