// Bank arbitration, initialization, capture, correction and write-back of the table SRAMs.
module table_access
  import exposure_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // initialization
  output logic                 tables_ready,

  // input register, edge 0
  input  logic                 input_valid,
  input  logic                 input_ready,
  input  logic [10:0]          input_symbol,

  // intake register, edge 1
  input  logic                 intake_valid,
  input  logic                 intake_not_ready,
  input  logic                 intake_malformed,
  input  logic                 intake_touches_tables,
  input  event_fields_t        intake_fields,
  input  logic [9:0]           intake_set_index,

  // kill bits and product
  input  logic [511:0]         kill,
  input  logic [39:0]          notional,            // registered at edge 3
  input  logic                 notional_fits,

  // slot to the core, registered at edge 4
  output corrected_slot_t      slot,

  // committed rows from the core, registered at edge 6
  input  commit_t              commit,
  output logic                 state_landed,
  output logic [8:0]           state_landed_account,
  output logic                 position_landed,
  output logic [9:0]           position_landed_set,

  // limit and symbol row commits
  input  logic                 limit_commit,
  input  logic [8:0]           limit_commit_account,
  input  logic [119:0]         limit_commit_row,
  output logic                 limit_commit_done,
  input  logic                 symbol_commit,
  input  logic [10:0]          symbol_commit_symbol,
  input  logic [69:0]          symbol_commit_row,
  output logic                 symbol_commit_done,

  // repair command
  input  logic                 repair,
  input  logic                 repair_table,        // 0 account state, 1 position way
  input  logic                 repair_way,
  input  logic [9:0]           repair_address,
  input  logic [119:0]         repair_row,
  output logic                 repair_taken,

  // error injection
  input  logic [7:0]           inject_bit_a,
  input  logic [7:0]           inject_bit_b,
  input  logic                 inject_flip_a,
  input  logic                 inject_flip_b,
  input  logic [1:0]           inject_table,
  input  logic                 inject_armed,
  output logic                 inject_used,

  // error counts and capture, registered at edge 5
  output logic [2:0]           corrected_add,
  output logic [2:0]           uncorrectable_add,
  output logic                 capture_valid,
  output logic [1:0]           capture_table,
  output logic [10:0]          capture_address,

  // account state macros
  output logic [1:0]           state_enable,
  output logic [1:0]           state_write,
  output logic [1:0][7:0]      state_address,
  output logic [127:0]         state_write_data,
  input  logic [1:0][127:0]    state_read_data,

  // account limit macros
  output logic [1:0]           limit_enable,
  output logic [1:0]           limit_write,
  output logic [1:0][7:0]      limit_address,
  output logic [127:0]         limit_write_data,
  input  logic [1:0][127:0]    limit_read_data,

  // position set macros
  output logic [3:0]           position_enable,
  output logic [3:0]           position_write,
  output logic [3:0][7:0]      position_address,
  output logic [255:0]         position_write_data,
  input  logic [3:0][255:0]    position_read_data,

  // symbol row macro pair
  output logic                 symbol_enable,
  output logic                 symbol_write,
  output logic [10:0]          symbol_address,
  output logic [77:0]          symbol_write_data,
  input  logic [77:0]          symbol_read_data
);

  // SLOT STAGES
  // Valid and read flags carry a reset, the rest of each stage is loaded through its clock gate.
  typedef struct packed {
    logic          is_repair;
    logic          touches_tables;
    logic          not_ready;
    logic          malformed;
    event_fields_t fields;
    logic [9:0]    set_index;
    logic          killed;
    logic          repair_table;
    logic          repair_way;
  } stage_payload_t;

  typedef struct packed {
    logic valid;
    logic reads_state;
    logic reads_limit;
    logic reads_position;
    logic reads_symbol;       // event that read its symbol row at edge 1
    logic limit_fresh;        // no commit to the limit row since its read
    logic symbol_fresh;
  } stage_control_t;

  stage_payload_t index_entry;
  stage_payload_t slot_index;
  stage_payload_t slot_read;
  stage_control_t index_control;
  stage_control_t read_control;
  logic           index_valid;
  event_fields_t  repair_fields;
  logic           index_clk;
  logic           read_clk;

  // OVERWRITTEN READS
  // A commit that lands after a limit or symbol row was read makes any scrub of that read stale.
  logic limit_overwrites_index;
  logic limit_overwrites_read;
  logic limit_overwrites_slot;
  logic limit_overwrites_pending;
  logic symbol_overwrites_intake;
  logic symbol_overwrites_index;
  logic symbol_overwrites_read;
  logic symbol_overwrites_slot;
  logic symbol_overwrites_pending;

  // INITIALIZATION SWEEP
  logic        sweep_clk;
  logic [10:0] sweep_address;
  logic        sweeping;
  logic        sweep_short;          // the 256-word macros

  clock_gate u_sweep_gate (
    .clk      (clk),
    .enable   (!tables_ready | !reset_n),
    .scan_en  (scan_en),
    .gated_clk(sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (!reset_n) begin
      sweep_address <= '0;
    end else begin
      sweep_address <= sweep_address + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tables_ready <= 1'b0;
    end else if (sweep_address == '1) begin
      tables_ready <= 1'b1;
    end
  end

  assign sweeping = reset_n & !tables_ready;
  assign sweep_short = sweeping & sweep_address[10:8] == '0;

  // READ REQUESTS
  // The symbol pair is read one cycle ahead of the other tables, from the input register. An event one
  // cycle behind another is malformed and skips the read, so reads leave every other cycle free.
  logic       symbol_read;
  logic       repair_enter;
  logic       state_read;
  logic       limit_read;
  logic       position_read;
  logic [8:0] read_account;
  logic [9:0] read_set;

  assign symbol_read = input_valid & input_ready & !intake_valid;

  // A repair needs empty slots on both sides of its own, so that the window orders it with events.
  assign repair_enter = repair & !input_valid & !intake_valid & !index_valid;
  assign repair_taken = index_valid & slot_index.is_repair;

  assign state_read = intake_touches_tables | (repair_enter & !repair_table);
  assign position_read = intake_touches_tables | (repair_enter & repair_table);
  assign limit_read = intake_touches_tables;
  assign read_account = repair_enter ? repair_address[8:0] : intake_fields.account;
  assign read_set = repair_enter ? repair_address : intake_set_index;

  // ERROR INJECTION
  logic         inject_open;
  logic [255:0] inject_mask;
  logic         inject_state;
  logic         inject_position;
  logic         inject_limit;
  logic         inject_symbol;

  assign inject_open = inject_armed & !inject_used;
  assign inject_mask = (inject_flip_a ? 256'd1 << inject_bit_a : '0) ^ (inject_flip_b ? 256'd1 << inject_bit_b : '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_used <= 1'b0;
    end else begin
      inject_used <= inject_state | inject_position | inject_limit | inject_symbol;
    end
  end

  // STATE WRITE-BACK
  // Written at edge 8, or at edge 9 when an event reads the same bank at edge 8.
  logic         state_write_valid;
  logic         state_write_go;
  logic         state_write_clk;
  logic [8:0]   state_write_account;
  logic [127:0] state_write_word;
  logic [7:0]   state_check;
  logic [127:0] state_codeword;

  secded_encode #(
    .DATA_WIDTH(120)
  ) u_state_encode (
    .data (commit.state_row),
    .check(state_check)
  );

  assign state_codeword = commit.state_poison ? {POISON_CHECK, 120'b0} : {state_check, commit.state_row};
  assign inject_state = inject_open & inject_table == TABLE_STATE & commit.state_valid;
  assign state_write_go = state_write_valid & !(state_read & read_account[0] == state_write_account[0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_write_valid <= 1'b0;
    end else if (commit.state_valid) begin
      state_write_valid <= 1'b1;
    end else if (state_write_go) begin
      state_write_valid <= 1'b0;
    end
  end

  clock_gate u_state_write_gate (
    .clk      (clk),
    .enable   (commit.state_valid),
    .scan_en  (scan_en),
    .gated_clk(state_write_clk)
  );

  always_ff @(posedge state_write_clk) begin
    state_write_account <= commit.account;
    state_write_word <= state_codeword ^ (inject_state ? inject_mask[127:0] : '0);
  end

  // POSITION WRITE-BACK
  logic         position_write_valid;
  logic         position_write_go;
  logic         position_write_clk;
  logic [9:0]   position_write_set;
  logic [255:0] position_write_word;
  logic [1:0][7:0]   position_check;
  logic [1:0][127:0] position_codeword;

  for (genvar way = 0; way < 2; way++) begin : g_position_encode
    secded_encode #(
      .DATA_WIDTH(120)
    ) u_encode (
      .data (commit.position_word[120*way +: 120]),
      .check(position_check[way])
    );

    assign position_codeword[way] = commit.position_poison[way] ? {POISON_CHECK, 120'b0} : {position_check[way], commit.position_word[120*way +: 120]};
  end

  assign inject_position = inject_open & inject_table == TABLE_POSITIONS & commit.position_valid;
  assign position_write_go = position_write_valid & !(position_read & read_set[1:0] == position_write_set[1:0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position_write_valid <= 1'b0;
    end else if (commit.position_valid) begin
      position_write_valid <= 1'b1;
    end else if (position_write_go) begin
      position_write_valid <= 1'b0;
    end
  end

  clock_gate u_position_write_gate (
    .clk      (clk),
    .enable   (commit.position_valid),
    .scan_en  (scan_en),
    .gated_clk(position_write_clk)
  );

  always_ff @(posedge position_write_clk) begin
    position_write_set <= commit.set_index;
    position_write_word <= position_codeword ^ (inject_position ? inject_mask : '0);
  end

  // LANDED WRITE-BACKS
  logic landed_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_landed <= 1'b0;
      position_landed <= 1'b0;
    end else begin
      state_landed <= state_write_go;
      position_landed <= position_write_go;
    end
  end

  clock_gate u_landed_gate (
    .clk      (clk),
    .enable   (state_write_go | position_write_go),
    .scan_en  (scan_en),
    .gated_clk(landed_clk)
  );

  always_ff @(posedge landed_clk) begin
    state_landed_account <= state_write_account;
    position_landed_set <= position_write_set;
  end

  // SCRUB PENDING REGISTER
  // One corrected or poisoned limit or symbol row waits here for a free cycle of its bank.
  logic         pending_valid;
  logic         pending_symbol;      // 0 limit row, 1 symbol row
  logic [10:0]  pending_address;
  logic [119:0] pending_row;
  logic         pending_poison;

  // LIMIT WRITES
  // Register commits go first, then scrubs, in cycles without an event read of the bank. The candidate
  // is chosen without looking at the read, so that the encoder does not wait for the arbitration.
  logic         limit_commit_wanted;
  logic         limit_write_wanted;
  logic         limit_write_go;
  logic         limit_commit_go;
  logic         limit_scrub_go;
  logic [8:0]   limit_write_account;
  logic [119:0] limit_write_row;
  logic [7:0]   limit_check;
  logic [127:0] limit_codeword;
  logic         inject_limit_armed;

  assign limit_commit_wanted = limit_commit & !limit_commit_done;
  assign limit_write_wanted = limit_commit_wanted | (pending_valid & !pending_symbol);
  assign limit_write_account = limit_commit_wanted ? limit_commit_account : pending_address[8:0];
  assign limit_write_row = limit_commit_wanted ? limit_commit_row : pending_row;
  assign limit_write_go = limit_write_wanted & !(limit_read & intake_fields.account[0] == limit_write_account[0]);
  assign limit_commit_go = limit_write_go & limit_commit_wanted;
  assign limit_scrub_go = limit_write_go & !limit_commit_wanted;

  secded_encode #(
    .DATA_WIDTH(120)
  ) u_limit_encode (
    .data (limit_write_row),
    .check(limit_check)
  );

  assign limit_codeword = !limit_commit_wanted & pending_poison ? {POISON_CHECK, 120'b0} : {limit_check, limit_write_row};
  assign inject_limit_armed = inject_open & inject_table == TABLE_LIMITS;
  assign inject_limit = inject_limit_armed & limit_write_go;

  // SYMBOL WRITES
  logic         symbol_commit_wanted;
  logic         symbol_write_wanted;
  logic         symbol_write_go;
  logic         symbol_commit_go;
  logic         symbol_scrub_go;
  logic [10:0]  symbol_write_symbol;
  logic [69:0]  symbol_write_row;
  logic [7:0]   symbol_check;
  logic [77:0]  symbol_codeword;
  logic         inject_symbol_armed;

  assign symbol_commit_wanted = symbol_commit & !symbol_commit_done;
  assign symbol_write_wanted = symbol_commit_wanted | (pending_valid & pending_symbol);
  assign symbol_write_symbol = symbol_commit_wanted ? symbol_commit_symbol : pending_address;
  assign symbol_write_row = symbol_commit_wanted ? symbol_commit_row : pending_row[69:0];
  assign symbol_write_go = symbol_write_wanted & !symbol_read;
  assign symbol_commit_go = symbol_write_go & symbol_commit_wanted;
  assign symbol_scrub_go = symbol_write_go & !symbol_commit_wanted;

  secded_encode #(
    .DATA_WIDTH(70)
  ) u_symbol_encode (
    .data (symbol_write_row),
    .check(symbol_check)
  );

  assign symbol_codeword = !symbol_commit_wanted & pending_poison ? {POISON_CHECK, 70'b0} : {symbol_check, symbol_write_row};
  assign inject_symbol_armed = inject_open & inject_table == TABLE_SYMBOLS;
  assign inject_symbol = inject_symbol_armed & symbol_write_go;

  // COMMIT DONE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      limit_commit_done <= 1'b0;
      symbol_commit_done <= 1'b0;
    end else begin
      limit_commit_done <= limit_commit_go;
      symbol_commit_done <= symbol_commit_go;
    end
  end

  // MACRO PORTS
  // The sweep writes all-zero words, which are clean codewords. Chip enables are held low from the
  // moment the reset is asserted, before the pipeline registers have seen it.
  for (genvar bank = 0; bank < 2; bank++) begin : g_account_bank
    logic state_bank_write;
    logic limit_bank_write;

    assign state_bank_write = state_write_go & state_write_account[0] == bank;
    assign state_write[bank] = sweep_short | state_bank_write;
    assign state_enable[bank] = reset_n & (state_write[bank] | (state_read & read_account[0] == bank));
    assign state_address[bank] = sweeping ? sweep_address[7:0] : state_bank_write ? state_write_account[8:1] : read_account[8:1];

    assign limit_bank_write = limit_write_go & limit_write_account[0] == bank;
    assign limit_write[bank] = sweep_short | limit_bank_write;
    assign limit_enable[bank] = reset_n & (limit_write[bank] | (limit_read & intake_fields.account[0] == bank));
    assign limit_address[bank] = sweeping ? sweep_address[7:0] : limit_bank_write ? limit_write_account[8:1] : intake_fields.account[8:1];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_position_bank
    logic position_bank_write;

    assign position_bank_write = position_write_go & position_write_set[1:0] == bank;
    assign position_write[bank] = sweep_short | position_bank_write;
    assign position_enable[bank] = reset_n & (position_write[bank] | (position_read & read_set[1:0] == bank));
    assign position_address[bank] = sweeping ? sweep_address[7:0] : position_bank_write ? position_write_set[9:2] : read_set[9:2];
  end

  assign state_write_data = sweeping ? '0 : state_write_word;
  assign position_write_data = sweeping ? '0 : position_write_word;
  assign limit_write_data = sweeping ? '0 : limit_codeword ^ (inject_limit_armed ? inject_mask[127:0] : '0);

  assign symbol_write = sweeping | symbol_write_go;
  assign symbol_enable = reset_n & (symbol_write | symbol_read);
  assign symbol_address = sweeping ? sweep_address : symbol_write_go ? symbol_write_symbol : input_symbol;
  assign symbol_write_data = sweeping ? '0 : symbol_codeword ^ (inject_symbol_armed ? inject_mask[77:0] : '0);

  // INDEX ENTRY
  assign index_valid = index_control.valid;

  always_comb begin
    repair_fields = '0;
    repair_fields.account = repair_address[8:0];
  end

  always_comb begin
    index_entry.is_repair = repair_enter;
    index_entry.touches_tables = intake_touches_tables | repair_enter;
    index_entry.not_ready = intake_not_ready & !repair_enter;
    index_entry.malformed = intake_malformed & !repair_enter;
    index_entry.fields = repair_enter ? repair_fields : intake_fields;
    index_entry.set_index = read_set;
    index_entry.killed = kill[intake_fields.account] & !repair_enter;
    index_entry.repair_table = repair_table & repair_enter;
    index_entry.repair_way = repair_way & repair_enter;
  end

  // INDEX STAGE, EDGE 2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index_control <= '0;
    end else begin
      index_control.valid <= intake_valid | repair_enter;
      index_control.reads_state <= state_read;
      index_control.reads_limit <= limit_read;
      index_control.reads_position <= position_read;
      index_control.reads_symbol <= intake_touches_tables;
      index_control.limit_fresh <= limit_read;
      index_control.symbol_fresh <= intake_touches_tables & !symbol_overwrites_intake;
    end
  end

  clock_gate u_index_gate (
    .clk      (clk),
    .enable   (intake_valid | repair_enter),
    .scan_en  (scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    slot_index <= index_entry;
  end

  // REPAIR ROW
  // Loaded when a repair enters and held for the core until the next one.
  logic         repair_clk;
  logic [119:0] repair_hold;

  clock_gate u_repair_gate (
    .clk      (clk),
    .enable   (repair_enter),
    .scan_en  (scan_en),
    .gated_clk(repair_clk)
  );

  always_ff @(posedge repair_clk) begin
    repair_hold <= repair_row;
  end

  // SYMBOL CAPTURE, EDGE 2
  logic        symbol_capture_clk;
  logic [77:0] symbol_capture;

  clock_gate u_symbol_capture_gate (
    .clk      (clk),
    .enable   (intake_touches_tables),
    .scan_en  (scan_en),
    .gated_clk(symbol_capture_clk)
  );

  always_ff @(posedge symbol_capture_clk) begin
    symbol_capture <= symbol_read_data;
  end

  // READ STAGE, EDGE 3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_control <= '0;
    end else begin
      read_control <= index_control;
      read_control.limit_fresh <= index_control.limit_fresh & !limit_overwrites_index;
      read_control.symbol_fresh <= index_control.symbol_fresh & !symbol_overwrites_index;
    end
  end

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (index_control.valid),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    slot_read <= slot_index;
  end

  // CAPTURE REGISTERS, EDGE 3
  logic         state_capture_clk;
  logic         limit_capture_clk;
  logic         position_capture_clk;
  logic         symbol_transport_clk;
  logic [127:0] state_capture;
  logic [127:0] limit_capture;
  logic [255:0] position_capture;
  logic [77:0]  symbol_transport;

  clock_gate u_state_capture_gate (
    .clk      (clk),
    .enable   (index_control.reads_state),
    .scan_en  (scan_en),
    .gated_clk(state_capture_clk)
  );

  always_ff @(posedge state_capture_clk) begin
    state_capture <= state_read_data[slot_index.fields.account[0]];
  end

  clock_gate u_limit_capture_gate (
    .clk      (clk),
    .enable   (index_control.reads_limit),
    .scan_en  (scan_en),
    .gated_clk(limit_capture_clk)
  );

  always_ff @(posedge limit_capture_clk) begin
    limit_capture <= limit_read_data[slot_index.fields.account[0]];
  end

  clock_gate u_position_capture_gate (
    .clk      (clk),
    .enable   (index_control.reads_position),
    .scan_en  (scan_en),
    .gated_clk(position_capture_clk)
  );

  always_ff @(posedge position_capture_clk) begin
    position_capture <= position_read_data[slot_index.set_index[1:0]];
  end

  clock_gate u_symbol_transport_gate (
    .clk      (clk),
    .enable   (index_control.reads_symbol),
    .scan_en  (scan_en),
    .gated_clk(symbol_transport_clk)
  );

  always_ff @(posedge symbol_transport_clk) begin
    symbol_transport <= symbol_capture;
  end

  // CORRECT STAGE
  logic [119:0]      state_corrected;
  logic [119:0]      limit_corrected;
  logic [1:0][119:0] way_corrected;
  logic [69:0]       symbol_corrected;
  logic [4:0]        corrected_words;    // state, limit, way 0, way 1, symbol
  logic [4:0]        bad_words;

  secded_decode #(
    .DATA_WIDTH(120)
  ) u_state_decode (
    .codeword     (state_capture),
    .data         (state_corrected),
    .corrected    (corrected_words[0]),
    .uncorrectable(bad_words[0])
  );

  secded_decode #(
    .DATA_WIDTH(120)
  ) u_limit_decode (
    .codeword     (limit_capture),
    .data         (limit_corrected),
    .corrected    (corrected_words[1]),
    .uncorrectable(bad_words[1])
  );

  for (genvar way = 0; way < 2; way++) begin : g_way_decode
    secded_decode #(
      .DATA_WIDTH(120)
    ) u_decode (
      .codeword     (position_capture[128*way +: 128]),
      .data         (way_corrected[way]),
      .corrected    (corrected_words[2+way]),
      .uncorrectable(bad_words[2+way])
    );
  end

  secded_decode #(
    .DATA_WIDTH(70)
  ) u_symbol_decode (
    .codeword     (symbol_transport),
    .data         (symbol_corrected),
    .corrected    (corrected_words[4]),
    .uncorrectable(bad_words[4])
  );

  // CORRECTED SLOT, EDGE 4
  logic              slot_clk;
  logic              slot_valid;
  stage_payload_t    slot_stage;
  logic [39:0]       slot_notional;
  logic              slot_notional_fits;
  logic [119:0]      slot_state_row;
  logic [119:0]      slot_limit_row;
  logic [1:0][119:0] slot_position_word;
  logic [69:0]       slot_symbol_row;
  logic [4:0]        read_words;
  logic [4:0]        slot_bad;
  logic [4:0]        slot_corrected;
  logic              slot_counted;       // an event, not a repair
  logic              slot_limit_scrub;
  logic              slot_symbol_scrub;

  assign read_words = {read_control.reads_symbol, {2{read_control.reads_position}}, read_control.reads_limit, read_control.reads_state};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= 1'b0;
      slot_counted <= 1'b0;
      slot_limit_scrub <= 1'b0;
      slot_symbol_scrub <= 1'b0;
    end else begin
      slot_valid <= read_control.valid;
      slot_counted <= read_control.reads_symbol;
      slot_limit_scrub <= read_control.limit_fresh & !limit_overwrites_read & (corrected_words[1] | bad_words[1]);
      slot_symbol_scrub <= read_control.symbol_fresh & !symbol_overwrites_read & (corrected_words[4] | bad_words[4]);
    end
  end

  clock_gate u_slot_gate (
    .clk      (clk),
    .enable   (read_control.valid),
    .scan_en  (scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_stage <= slot_read;
    slot_notional <= notional;
    slot_notional_fits <= notional_fits;
    slot_state_row <= state_corrected;
    slot_limit_row <= limit_corrected;
    slot_position_word <= way_corrected;
    slot_symbol_row <= symbol_corrected;
    slot_bad <= bad_words & read_words;
    slot_corrected <= corrected_words & read_words;
  end

  always_comb begin
    slot.valid = slot_valid;
    slot.is_repair = slot_stage.is_repair;
    slot.touches_tables = slot_stage.touches_tables;
    slot.not_ready = slot_stage.not_ready;
    slot.malformed = slot_stage.malformed;
    slot.fields = slot_stage.fields;
    slot.set_index = slot_stage.set_index;
    slot.killed = slot_stage.killed;
    slot.notional = slot_notional;
    slot.notional_fits = slot_notional_fits;
    slot.state_row = slot_state_row;
    slot.state_bad = slot_bad[0];
    slot.limit_row = slot_limit_row;
    slot.limit_bad = slot_bad[1];
    slot.position_word = slot_position_word;
    slot.position_bad = slot_bad[3:2];
    slot.symbol_row = slot_symbol_row;
    slot.symbol_bad = slot_bad[4];
    slot.repair_table = slot_stage.repair_table;
    slot.repair_way = slot_stage.repair_way;
    slot.repair_row = repair_hold;
  end

  // ERROR COUNTS AND CAPTURE, EDGE 5
  // Reads made by a repair are neither counted nor captured.
  logic       count_clk;
  logic [4:0] counted_corrected;
  logic [4:0] counted_bad;

  assign counted_corrected = slot_corrected & {5{slot_counted}};
  assign counted_bad = slot_bad & {5{slot_counted}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corrected_add <= '0;
      uncorrectable_add <= '0;
      capture_valid <= 1'b0;
    end else begin
      corrected_add <= 3'(counted_corrected[0]) + 3'(counted_corrected[1]) + 3'(counted_corrected[2]) + 3'(counted_corrected[3]) + 3'(counted_corrected[4]);
      uncorrectable_add <= 3'(counted_bad[0]) + 3'(counted_bad[1]) + 3'(counted_bad[2]) + 3'(counted_bad[3]) + 3'(counted_bad[4]);
      capture_valid <= |counted_bad;
    end
  end

  clock_gate u_count_gate (
    .clk      (clk),
    .enable   (|counted_bad),
    .scan_en  (scan_en),
    .gated_clk(count_clk)
  );

  // first uncorrectable word in table order
  always_ff @(posedge count_clk) begin
    if (counted_bad[0]) begin
      capture_table <= TABLE_STATE;
      capture_address <= {2'b0, slot_stage.fields.account};
    end else if (counted_bad[1]) begin
      capture_table <= TABLE_LIMITS;
      capture_address <= {2'b0, slot_stage.fields.account};
    end else if (|counted_bad[3:2]) begin
      capture_table <= TABLE_POSITIONS;
      capture_address <= {1'b0, slot_stage.set_index};
    end else begin
      capture_table <= TABLE_SYMBOLS;
      capture_address <= slot_stage.fields.symbol;
    end
  end

  // SCRUB REQUESTS, EDGE 5
  // A scrub that finds the pending register full is dropped, and the row is corrected again when next read.
  logic pending_clk;
  logic limit_scrub_request;
  logic symbol_scrub_request;
  logic pending_load;

  assign limit_scrub_request = slot_limit_scrub & !limit_overwrites_slot;
  assign symbol_scrub_request = slot_symbol_scrub & !symbol_overwrites_slot;
  assign pending_load = !pending_valid & (limit_scrub_request | symbol_scrub_request);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else if (pending_load) begin
      pending_valid <= 1'b1;
    end else if (limit_scrub_go | symbol_scrub_go | limit_overwrites_pending | symbol_overwrites_pending) begin
      pending_valid <= 1'b0;
    end
  end

  clock_gate u_pending_gate (
    .clk      (clk),
    .enable   (pending_load),
    .scan_en  (scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (limit_scrub_request) begin
      pending_symbol <= 1'b0;
      pending_address <= {2'b0, slot_stage.fields.account};
      pending_row <= slot_limit_row;
      pending_poison <= slot_bad[1];
    end else begin
      pending_symbol <= 1'b1;
      pending_address <= slot_stage.fields.symbol;
      pending_row <= {50'b0, slot_symbol_row};
      pending_poison <= slot_bad[4];
    end
  end

  // OVERWRITE COMPARES
  assign limit_overwrites_index = limit_commit_go & limit_commit_account == slot_index.fields.account;
  assign limit_overwrites_read = limit_commit_go & limit_commit_account == slot_read.fields.account;
  assign limit_overwrites_slot = limit_commit_go & limit_commit_account == slot_stage.fields.account;
  assign limit_overwrites_pending = limit_commit_go & !pending_symbol & limit_commit_account == pending_address[8:0];
  assign symbol_overwrites_intake = symbol_commit_go & symbol_commit_symbol == intake_fields.symbol;
  assign symbol_overwrites_index = symbol_commit_go & symbol_commit_symbol == slot_index.fields.symbol;
  assign symbol_overwrites_read = symbol_commit_go & symbol_commit_symbol == slot_read.fields.symbol;
  assign symbol_overwrites_slot = symbol_commit_go & symbol_commit_symbol == slot_stage.fields.symbol;
  assign symbol_overwrites_pending = symbol_commit_go & pending_symbol & symbol_commit_symbol == pending_address;

  // ASSERTIONS
  // No SRAM is touched while the core reset is asserted, and the sweep runs alone.
  assert property (@(posedge clk) reset_n || !(|state_enable || |limit_enable || |position_enable || symbol_enable));
  assert property (@(posedge clk) disable iff (!reset_n) tables_ready || !(symbol_read || intake_touches_tables || state_write_valid || position_write_valid || limit_commit || symbol_commit || repair || pending_valid));

  // Outside the sweep a table takes one write in a cycle.
  assert property (@(posedge clk) disable iff (!reset_n) !tables_ready || !(state_write[0] && state_write[1]));
  assert property (@(posedge clk) disable iff (!reset_n) !tables_ready || !(limit_write[0] && limit_write[1]));
  assert property (@(posedge clk) disable iff (!reset_n) !tables_ready || (position_write & (position_write - 4'd1)) == '0);

  // A moved write-back goes in the next cycle, and no commit finds its write register still waiting.
  assert property (@(posedge clk) disable iff (!reset_n) !$past(state_write_valid && !state_write_go) || state_write_go);
  assert property (@(posedge clk) disable iff (!reset_n) !$past(position_write_valid && !position_write_go) || position_write_go);
  assert property (@(posedge clk) disable iff (!reset_n) !commit.state_valid || !state_write_valid || state_write_go);
  assert property (@(posedge clk) disable iff (!reset_n) !commit.position_valid || !position_write_valid || position_write_go);

  // A commit request drops in the cycle after its done pulse, so it is written once.
  assert property (@(posedge clk) disable iff (!reset_n) !$past(limit_commit_done) || !limit_commit);
  assert property (@(posedge clk) disable iff (!reset_n) !$past(symbol_commit_done) || !symbol_commit);

endmodule
