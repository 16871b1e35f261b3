// Account exposure accumulator bank of the pre-trade risk gateway.
module exposure_bank #(
  parameter int NUM_RULES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         event_valid,
  input  logic [127:0] event_data,
  output logic         event_ready,
  output logic         verdict_valid,
  output logic [15:0]  verdict_data,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,       // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESETS
  logic reset_n;
  logic reg_reset_n;

  reset_sync u_reset_sync (
    .clk          (clk),
    .async_reset_n(rst_n),
    .test_mode    (test_mode),
    .reset_n      (reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk          (reg_clk),
    .async_reset_n(reg_rst_n),
    .test_mode    (test_mode),
    .reset_n      (reg_reset_n)
  );

  // SCAN
  assign scan_out = '0;

  // REGISTER PORT
  logic        core_request;
  logic        core_write;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;

  reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .reg_reset_n (reg_reset_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .core_request(core_request),
    .core_write  (core_write),
    .core_addr   (core_addr),
    .core_wdata  (core_wdata),
    .core_done   (core_done),
    .core_rdata  (core_rdata)
  );

  // REGISTER MAP
  logic                   tables_ready;
  logic [15:0]            rule_enable;
  logic [15:0][4:0]       rule_shift;
  logic [5:0][31:0]       global_limit;
  logic [15:0][31:0]      rule_count;
  logic [15:0]            rule_count_clear;
  logic [511:0]           kill;
  logic [7:0]             inject_bit_a;
  logic [7:0]             inject_bit_b;
  logic                   inject_flip_a;
  logic                   inject_flip_b;
  logic [1:0]             inject_table;
  logic                   inject_armed;
  logic                   inject_used;
  logic [2:0]             corrected_add;
  logic [2:0]             uncorrectable_add;
  logic                   capture_valid;
  logic [1:0]             capture_table;
  logic [10:0]            capture_address;
  logic                   limit_commit;
  logic [8:0]             limit_commit_account;
  logic [119:0]           limit_commit_row;
  logic                   limit_commit_done;
  logic                   symbol_commit;
  logic [10:0]            symbol_commit_symbol;
  logic [69:0]            symbol_commit_row;
  logic                   symbol_commit_done;
  logic                   repair;
  logic                   repair_table;
  logic                   repair_way;
  logic [9:0]             repair_address;
  logic [119:0]           repair_row;
  logic                   repair_taken;

  reg_map #(
    .NUM_RULES(NUM_RULES)
  ) u_reg_map (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .request             (core_request),
    .write               (core_write),
    .addr                (core_addr),
    .wdata               (core_wdata),
    .done                (core_done),
    .rdata               (core_rdata),
    .tables_ready        (tables_ready),
    .rule_enable         (rule_enable),
    .rule_shift          (rule_shift),
    .global_limit        (global_limit),
    .rule_count          (rule_count),
    .rule_count_clear    (rule_count_clear),
    .verdict_valid       (verdict_valid),
    .verdict_reason      (verdict_data[4:0]),
    .kill                (kill),
    .inject_bit_a        (inject_bit_a),
    .inject_bit_b        (inject_bit_b),
    .inject_flip_a       (inject_flip_a),
    .inject_flip_b       (inject_flip_b),
    .inject_table        (inject_table),
    .inject_armed        (inject_armed),
    .inject_used         (inject_used),
    .corrected_add       (corrected_add),
    .uncorrectable_add   (uncorrectable_add),
    .capture_valid       (capture_valid),
    .capture_table       (capture_table),
    .capture_address     (capture_address),
    .limit_commit        (limit_commit),
    .limit_commit_account(limit_commit_account),
    .limit_commit_row    (limit_commit_row),
    .limit_commit_done   (limit_commit_done),
    .symbol_commit       (symbol_commit),
    .symbol_commit_symbol(symbol_commit_symbol),
    .symbol_commit_row   (symbol_commit_row),
    .symbol_commit_done  (symbol_commit_done),
    .repair              (repair),
    .repair_table        (repair_table),
    .repair_way          (repair_way),
    .repair_address      (repair_address),
    .repair_row          (repair_row),
    .repair_taken        (repair_taken)
  );

  // EVENT INTAKE
  logic                        input_valid;
  logic                        input_ready;
  logic [10:0]                 input_symbol;
  logic                        intake_valid;
  logic                        intake_not_ready;
  logic                        intake_malformed;
  logic                        intake_touches_tables;
  exposure_pkg::event_fields_t intake_fields;
  logic [9:0]                  intake_set_index;

  // Driven straight from the ready register in table access.
  assign event_ready = tables_ready;

  event_intake u_event_intake (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .event_valid          (event_valid),
    .event_data           (event_data),
    .event_ready          (tables_ready),
    .input_valid          (input_valid),
    .input_ready          (input_ready),
    .input_symbol         (input_symbol),
    .intake_valid         (intake_valid),
    .intake_not_ready     (intake_not_ready),
    .intake_malformed     (intake_malformed),
    .intake_touches_tables(intake_touches_tables),
    .intake_fields        (intake_fields),
    .intake_set_index     (intake_set_index)
  );

  // NOTIONAL
  logic [39:0] notional;
  logic        notional_fits;

  notional_multiplier u_notional_multiplier (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .start        (intake_valid),
    .price        (intake_fields.price),
    .quantity     (intake_fields.quantity),
    .notional     (notional),
    .notional_fits(notional_fits)
  );

  // TABLE ACCESS
  exposure_pkg::corrected_slot_t slot;
  exposure_pkg::commit_t         commit;
  logic                          state_landed;
  logic [8:0]                    state_landed_account;
  logic                          position_landed;
  logic [9:0]                    position_landed_set;
  logic [1:0]                    state_enable;
  logic [1:0]                    state_write;
  logic [1:0][7:0]               state_address;
  logic [127:0]                  state_write_data;
  logic [1:0][127:0]             state_read_data;
  logic [1:0]                    limit_enable;
  logic [1:0]                    limit_write;
  logic [1:0][7:0]               limit_address;
  logic [127:0]                  limit_write_data;
  logic [1:0][127:0]             limit_read_data;
  logic [3:0]                    position_enable;
  logic [3:0]                    position_write;
  logic [3:0][7:0]               position_address;
  logic [255:0]                  position_write_data;
  logic [3:0][255:0]             position_read_data;
  logic                          symbol_enable;
  logic                          symbol_write;
  logic [10:0]                   symbol_address;
  logic [77:0]                   symbol_write_data;
  logic [77:0]                   symbol_read_data;

  table_access u_table_access (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .tables_ready         (tables_ready),
    .input_valid          (input_valid),
    .input_ready          (input_ready),
    .input_symbol         (input_symbol),
    .intake_valid         (intake_valid),
    .intake_not_ready     (intake_not_ready),
    .intake_malformed     (intake_malformed),
    .intake_touches_tables(intake_touches_tables),
    .intake_fields        (intake_fields),
    .intake_set_index     (intake_set_index),
    .kill                 (kill),
    .notional             (notional),
    .notional_fits        (notional_fits),
    .slot                 (slot),
    .commit               (commit),
    .state_landed         (state_landed),
    .state_landed_account (state_landed_account),
    .position_landed      (position_landed),
    .position_landed_set  (position_landed_set),
    .limit_commit         (limit_commit),
    .limit_commit_account (limit_commit_account),
    .limit_commit_row     (limit_commit_row),
    .limit_commit_done    (limit_commit_done),
    .symbol_commit        (symbol_commit),
    .symbol_commit_symbol (symbol_commit_symbol),
    .symbol_commit_row    (symbol_commit_row),
    .symbol_commit_done   (symbol_commit_done),
    .repair               (repair),
    .repair_table         (repair_table),
    .repair_way           (repair_way),
    .repair_address       (repair_address),
    .repair_row           (repair_row),
    .repair_taken         (repair_taken),
    .inject_bit_a         (inject_bit_a),
    .inject_bit_b         (inject_bit_b),
    .inject_flip_a        (inject_flip_a),
    .inject_flip_b        (inject_flip_b),
    .inject_table         (inject_table),
    .inject_armed         (inject_armed),
    .inject_used          (inject_used),
    .corrected_add        (corrected_add),
    .uncorrectable_add    (uncorrectable_add),
    .capture_valid        (capture_valid),
    .capture_table        (capture_table),
    .capture_address      (capture_address),
    .state_enable         (state_enable),
    .state_write          (state_write),
    .state_address        (state_address),
    .state_write_data     (state_write_data),
    .state_read_data      (state_read_data),
    .limit_enable         (limit_enable),
    .limit_write          (limit_write),
    .limit_address        (limit_address),
    .limit_write_data     (limit_write_data),
    .limit_read_data      (limit_read_data),
    .position_enable      (position_enable),
    .position_write       (position_write),
    .position_address     (position_address),
    .position_write_data  (position_write_data),
    .position_read_data   (position_read_data),
    .symbol_enable        (symbol_enable),
    .symbol_write         (symbol_write),
    .symbol_address       (symbol_address),
    .symbol_write_data    (symbol_write_data),
    .symbol_read_data     (symbol_read_data)
  );

  // CORE
  exposure_core #(
    .NUM_RULES(NUM_RULES)
  ) u_exposure_core (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .slot                (slot),
    .rule_enable         (rule_enable),
    .rule_shift          (rule_shift),
    .global_limit        (global_limit),
    .rule_count          (rule_count),
    .rule_count_clear    (rule_count_clear),
    .commit              (commit),
    .state_landed        (state_landed),
    .state_landed_account(state_landed_account),
    .position_landed     (position_landed),
    .position_landed_set (position_landed_set),
    .verdict_valid       (verdict_valid),
    .verdict_data        (verdict_data)
  );

  // SRAM MACROS
  sram_256x128 u_state_ram0 (
    .clk         (clk),
    .chip_enable (state_enable[0]),
    .write_enable(state_write[0]),
    .address     (state_address[0]),
    .write_data  (state_write_data),
    .read_data   (state_read_data[0])
  );

  sram_256x128 u_state_ram1 (
    .clk         (clk),
    .chip_enable (state_enable[1]),
    .write_enable(state_write[1]),
    .address     (state_address[1]),
    .write_data  (state_write_data),
    .read_data   (state_read_data[1])
  );

  sram_256x128 u_limit_ram0 (
    .clk         (clk),
    .chip_enable (limit_enable[0]),
    .write_enable(limit_write[0]),
    .address     (limit_address[0]),
    .write_data  (limit_write_data),
    .read_data   (limit_read_data[0])
  );

  sram_256x128 u_limit_ram1 (
    .clk         (clk),
    .chip_enable (limit_enable[1]),
    .write_enable(limit_write[1]),
    .address     (limit_address[1]),
    .write_data  (limit_write_data),
    .read_data   (limit_read_data[1])
  );

  sram_256x256 u_position_ram0 (
    .clk         (clk),
    .chip_enable (position_enable[0]),
    .write_enable(position_write[0]),
    .address     (position_address[0]),
    .write_data  (position_write_data),
    .read_data   (position_read_data[0])
  );

  sram_256x256 u_position_ram1 (
    .clk         (clk),
    .chip_enable (position_enable[1]),
    .write_enable(position_write[1]),
    .address     (position_address[1]),
    .write_data  (position_write_data),
    .read_data   (position_read_data[1])
  );

  sram_256x256 u_position_ram2 (
    .clk         (clk),
    .chip_enable (position_enable[2]),
    .write_enable(position_write[2]),
    .address     (position_address[2]),
    .write_data  (position_write_data),
    .read_data   (position_read_data[2])
  );

  sram_256x256 u_position_ram3 (
    .clk         (clk),
    .chip_enable (position_enable[3]),
    .write_enable(position_write[3]),
    .address     (position_address[3]),
    .write_data  (position_write_data),
    .read_data   (position_read_data[3])
  );

  sram_2048x39 u_price_ram0 (
    .clk         (clk),
    .chip_enable (symbol_enable),
    .write_enable(symbol_write),
    .address     (symbol_address),
    .write_data  (symbol_write_data[38:0]),
    .read_data   (symbol_read_data[38:0])
  );

  sram_2048x39 u_price_ram1 (
    .clk         (clk),
    .chip_enable (symbol_enable),
    .write_enable(symbol_write),
    .address     (symbol_address),
    .write_data  (symbol_write_data[77:39]),
    .read_data   (symbol_read_data[77:39])
  );

endmodule
