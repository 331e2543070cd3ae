// Triggered-instruction compute tile with MAC array and five-port router.
module compute_tile
  import quad_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,   // synchronous, active low

  // NORTH LINK
  output logic        north_tx_valid,
  output logic [1:0]  north_tx_tag,
  output logic [31:0] north_tx_data,
  input  logic        north_tx_credit,
  input  logic        north_rx_valid,
  input  logic [1:0]  north_rx_tag,
  input  logic [31:0] north_rx_data,
  output logic        north_rx_credit,
  output logic        north_link_up,
  input  logic        north_peer_up,

  // SOUTH LINK
  output logic        south_tx_valid,
  output logic [1:0]  south_tx_tag,
  output logic [31:0] south_tx_data,
  input  logic        south_tx_credit,
  input  logic        south_rx_valid,
  input  logic [1:0]  south_rx_tag,
  input  logic [31:0] south_rx_data,
  output logic        south_rx_credit,
  output logic        south_link_up,
  input  logic        south_peer_up,

  // EAST LINK
  output logic        east_tx_valid,
  output logic [1:0]  east_tx_tag,
  output logic [31:0] east_tx_data,
  input  logic        east_tx_credit,
  input  logic        east_rx_valid,
  input  logic [1:0]  east_rx_tag,
  input  logic [31:0] east_rx_data,
  output logic        east_rx_credit,
  output logic        east_link_up,
  input  logic        east_peer_up,

  // WEST LINK
  output logic        west_tx_valid,
  output logic [1:0]  west_tx_tag,
  output logic [31:0] west_tx_data,
  input  logic        west_tx_credit,
  input  logic        west_rx_valid,
  input  logic [1:0]  west_rx_tag,
  input  logic [31:0] west_rx_data,
  output logic        west_rx_credit,
  output logic        west_link_up,
  input  logic        west_peer_up,

  // MEMORY PORT
  output logic        mem_req_valid,
  output logic        mem_req_write,
  output logic [10:0] mem_req_addr,
  output logic [63:0] mem_req_wdata,
  input  logic        mem_req_credit,
  input  logic        mem_rsp_valid,
  input  logic [63:0] mem_rsp_data,

  // CONFIGURATION PORT
  input  logic        cfg_select,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // SCAN
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);


  localparam logic [4:0] OP_LD   = 5'd16;
  localparam logic [4:0] OP_LDA  = 5'd17;
  localparam logic [4:0] OP_LDB  = 5'd18;
  localparam logic [4:0] OP_ST   = 5'd19;
  localparam logic [4:0] OP_SETA = 5'd20;
  localparam logic [4:0] OP_SETB = 5'd21;
  localparam logic [4:0] OP_MACZ = 5'd23;

  localparam logic [2:0] DEST_NONE      = 3'd0;
  localparam logic [2:0] DEST_REGISTER  = 3'd1;
  localparam logic [2:0] DEST_PREDICATE = 3'd2;

  // RESET
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Chains are stitched in the flow, so the RTL ties the scan outputs low.
  assign scan_out = 8'd0;

  // SIGNALS
  logic             run;
  logic             run_start;
  logic [2:0]       run_start_context;
  logic [47:0]      route_table;
  logic             code_access;
  logic             code_write;
  logic [6:0]       code_index;
  logic [63:0]      code_write_data;
  logic [63:0]      code_read_data;

  logic             loader_busy;
  logic             copy_start;
  logic [2:0]       copy_context;
  logic             copying;
  logic             slot_write;
  logic [3:0]       slot_index;
  logic [63:0]      slot_instruction;

  logic [3:0][3:0]  head_tag_hot;
  logic [3:0][31:0] local_data;
  logic [3:0]       local_pop;
  logic [3:0]       inject_pop;
  logic [3:0]       inject_write;
  logic [1:0]       inject_tag;
  logic [31:0]      inject_data;

  logic             issue_enable;
  logic             credit_take;
  logic             return_pop;
  logic             return_grow;
  logic             return_shrink;
  logic             request_credit_held;
  logic             return_full;
  logic             return_head_ready;
  logic             return_head_sram;
  logic             return_head_to_b;
  logic [7:0]       return_head_word;
  logic [63:0]      return_head_data;
  logic             return_sram_written;
  logic [3:0]       return_occupancy;
  logic [2:0]       request_credits;
  logic [3:0]       link_status;
  logic             sram_loads_pending;
  logic             return_empty;
  logic [7:0]       predicates;

  logic             mac_busy;
  logic             data_busy;
  logic             array_busy;
  logic             beat_done;
  logic             beat_valid;
  logic             beat_overwrite;
  logic [MAC_ROWS-1:0][15:0]    beat_samples;
  logic [MAC_COLUMNS-1:0][15:0] beat_coefficients;
  logic [39:0]                  accumulator_value;

  // CONFIGURATION AND CONTROL
  logic r_ctx;
  logic r_halt;
  logic r_mac;
  logic pipeline_empty;

  tile_config u_config (
    .clock(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .cfg_select(cfg_select),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .run(run),
    .run_start(run_start),
    .run_start_context(run_start_context),
    .halt(r_halt),
    .copy_start(copy_start),
    .copy_context(copy_context),
    .route_table(route_table),
    .code_access(code_access),
    .code_write(code_write),
    .code_index(code_index),
    .code_write_data(code_write_data),
    .code_read_data(code_read_data),
    .issuing(issue_enable),
    .loader_busy(loader_busy),
    .mac_busy(mac_busy),
    .predicates(predicates),
    .return_occupancy(return_occupancy),
    .request_credits(request_credits),
    .link_status(link_status),
    .beat_done(beat_done)
  );

  assign issue_enable = run && !loader_busy && !r_ctx && !r_halt;

  // T STAGE
  logic        r_valid;
  logic [4:0]  r_opcode;
  logic [2:0]  r_destination;
  logic [3:0]  r_dest_index;
  logic        r_a_queue;
  logic [3:0]  r_a_index;
  logic        r_b_immediate;
  logic [3:0]  r_b_index;
  logic [12:0] r_immediate;
  logic [31:0] r_queue_word;

  logic        w_valid;
  logic [2:0]  w_destination;
  logic [3:0]  w_dest_index;
  logic [31:0] w_result;
  logic        r_sram_load;

  trigger_unit u_trigger (
    .clock(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .slot_write(slot_write),
    .slot_index(slot_index),
    .slot_instruction(slot_instruction),
    .predicate_clear(copying),
    .issue_enable(issue_enable),
    .head_tag_hot(head_tag_hot),
    .route_table(route_table),
    .local_data(local_data),
    .inject_pop(inject_pop),
    .request_credit_held(request_credit_held),
    .return_full(return_full),
    .return_head_ready(return_head_ready),
    .return_head_data(return_head_data),
    .mac_busy(mac_busy),
    .sram_loads_pending(sram_loads_pending),
    .w_predicate_write(w_valid && (w_destination == DEST_PREDICATE)),
    .w_predicate_index(w_dest_index[2:0]),
    .w_predicate_value(w_result[0]),
    .local_pop(local_pop),
    .credit_take(credit_take),
    .return_pop(return_pop),
    .return_grow(return_grow),
    .return_shrink(return_shrink),
    .predicates(predicates),
    .r_valid(r_valid),
    .r_mac(r_mac),
    .r_ctx(r_ctx),
    .r_halt(r_halt),
    .r_opcode(r_opcode),
    .r_destination(r_destination),
    .r_dest_index(r_dest_index),
    .r_a_queue(r_a_queue),
    .r_a_index(r_a_index),
    .r_b_immediate(r_b_immediate),
    .r_b_index(r_b_index),
    .r_immediate(r_immediate),
    .r_queue_word(r_queue_word)
  );

  // R STAGE
  logic [31:0] register_a;
  logic [31:0] register_b;
  logic [31:0] register_c;
  logic [31:0] immediate_value;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [10:0] address_offset;
  logic [10:0] address_sum;
  logic        r_store;
  logic        r_memory;
  logic        r_load;
  logic        r_writes;

  assign immediate_value = {{19{r_immediate[12]}}, r_immediate};
  assign operand_a = r_a_queue ? r_queue_word : register_a;
  assign operand_b = r_b_immediate ? immediate_value : register_b;

  assign r_store = r_valid && (r_opcode == OP_ST);
  assign r_memory = r_valid && (r_opcode >= OP_LD) && (r_opcode <= OP_ST);
  assign r_load = r_valid && (r_opcode >= OP_LD) && (r_opcode <= OP_LDB);
  assign r_sram_load = r_valid && ((r_opcode == OP_LDA) || (r_opcode == OP_LDB));
  assign r_writes = r_valid && (r_destination != DEST_NONE);

  // A store adds the immediate to a, whatever b_immediate says, and
  // sends b as its low data word.
  assign address_offset = r_store ? immediate_value[10:0] : operand_b[10:0];
  assign address_sum = operand_a[10:0] + address_offset;

  // CONTEXT LOADER
  // A start by the configuration port wins over a CTX in R in the same cycle.
  context_loader u_loader (
    .clock(core_clk),
    .reset_n(reset_n),
    .start_request(run_start || r_ctx),
    .start_context(run_start ? run_start_context : operand_b[2:0]),
    .drained(pipeline_empty && return_empty),
    .busy(loader_busy),
    .copy_start(copy_start),
    .copy_context(copy_context),
    .copying(copying),
    .slot_write(slot_write),
    .slot_index(slot_index),
    .slot_instruction(slot_instruction),
    .code_access(code_access),
    .code_write(code_write),
    .code_index(code_index),
    .code_write_data(code_write_data),
    .code_read_data(code_read_data)
  );

  // X1 STAGE
  logic        x1_valid;
  logic [4:0]  x1_opcode;
  logic [2:0]  x1_destination;
  logic [3:0]  x1_dest_index;
  logic [31:0] x1_a;
  logic [31:0] x1_b;
  logic [31:0] x1_result;
  logic        x1_clock;

  clock_gate u_x1_gate (
    .clock(core_clk),
    .enable(r_writes),
    .test_enable(scan_en),
    .gated_clock(x1_clock)
  );

  always_ff @(posedge x1_clock) begin
    x1_opcode <= r_opcode;
    x1_destination <= r_destination;
    x1_dest_index <= r_dest_index;
    x1_a <= operand_a;
    x1_b <= operand_b;
  end

  alu u_alu (
    .opcode(x1_opcode),
    .a(x1_a),
    .b(x1_b),
    .accumulator(accumulator_value),
    .result(x1_result)
  );

  // X2, X3 AND W STAGES
  logic        x2_valid;
  logic [2:0]  x2_destination;
  logic [3:0]  x2_dest_index;
  logic [31:0] x2_result;
  logic        x3_valid;
  logic [2:0]  x3_destination;
  logic [3:0]  x3_dest_index;
  logic [31:0] x3_result;
  logic        x2_clock;
  logic        x3_clock;
  logic        w_clock;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
      x3_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      x1_valid <= r_writes;
      x2_valid <= x1_valid;
      x3_valid <= x2_valid;
      w_valid <= x3_valid;
    end
  end

  clock_gate u_x2_gate (
    .clock(core_clk),
    .enable(x1_valid),
    .test_enable(scan_en),
    .gated_clock(x2_clock)
  );

  clock_gate u_x3_gate (
    .clock(core_clk),
    .enable(x2_valid),
    .test_enable(scan_en),
    .gated_clock(x3_clock)
  );

  clock_gate u_w_gate (
    .clock(core_clk),
    .enable(x3_valid),
    .test_enable(scan_en),
    .gated_clock(w_clock)
  );

  always_ff @(posedge x2_clock) begin
    x2_destination <= x1_destination;
    x2_dest_index <= x1_dest_index;
    x2_result <= x1_result;
  end

  always_ff @(posedge x3_clock) begin
    x3_destination <= x2_destination;
    x3_dest_index <= x2_dest_index;
    x3_result <= x2_result;
  end

  always_ff @(posedge w_clock) begin
    w_destination <= x3_destination;
    w_dest_index <= x3_dest_index;
    w_result <= x3_result;
  end

  assign pipeline_empty = !r_valid && !x1_valid && !x2_valid && !x3_valid && !w_valid;

  // W STAGE
  always_comb begin
    inject_write = 4'd0;
    if (w_valid && w_destination[2]) begin
      inject_write[w_destination[1:0]] = 1'b1;
    end
  end

  assign inject_tag = w_dest_index[1:0];
  assign inject_data = w_result;

  // REGISTER FILE
  register_file u_registers (
    .clock(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_enable(w_valid && (w_destination == DEST_REGISTER)),
    .write_index(w_dest_index),
    .write_data(w_result),
    .x2_write(x2_valid && (x2_destination == DEST_REGISTER)),
    .x2_index(x2_dest_index),
    .x2_data(x2_result),
    .x3_write(x3_valid && (x3_destination == DEST_REGISTER)),
    .x3_index(x3_dest_index),
    .x3_data(x3_result),
    .a_index(r_a_index),
    .b_index(r_b_index),
    .c_index(r_dest_index),
    .a_data(register_a),
    .b_data(register_b),
    .c_data(register_c)
  );

  // LOAD AND STORE
  load_store_unit u_load_store (
    .clock(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .credit_take(credit_take),
    .return_pop(return_pop),
    .return_grow(return_grow),
    .return_shrink(return_shrink),
    .request_credit_held(request_credit_held),
    .return_full(return_full),
    .request_valid(r_memory),
    .request_write(r_store),
    .request_address(address_sum),
    .request_data({register_c, operand_b}),
    .load_valid(r_load),
    .load_to_sram(r_sram_load),
    .load_to_b(r_opcode == OP_LDB),
    .load_word(r_immediate[7:0]),
    .mem_req_valid(mem_req_valid),
    .mem_req_write(mem_req_write),
    .mem_req_addr(mem_req_addr),
    .mem_req_wdata(mem_req_wdata),
    .mem_req_credit(mem_req_credit),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_data(mem_rsp_data),
    .return_head_ready(return_head_ready),
    .return_head_sram(return_head_sram),
    .return_head_to_b(return_head_to_b),
    .return_head_word(return_head_word),
    .return_head_data(return_head_data),
    .return_sram_written(return_sram_written),
    .return_discard(loader_busy),
    .return_occupancy(return_occupancy),
    .request_credits(request_credits),
    .sram_loads_pending(sram_loads_pending),
    .return_empty(return_empty)
  );

  // DATA MEMORY AND MAC ARRAY
  data_memory u_data (
    .clock(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .set_sample(r_valid && (r_opcode == OP_SETA)),
    .set_coefficient(r_valid && (r_opcode == OP_SETB)),
    .set_value(address_sum[9:0]),
    .burst_start(r_mac),
    .burst_overwrite(r_opcode == OP_MACZ),
    .burst_length(address_sum[9:0]),
    .return_head_sram(return_head_sram),
    .return_head_to_b(return_head_to_b),
    .return_head_word(return_head_word),
    .return_head_data(return_head_data),
    .return_sram_written(return_sram_written),
    .beat_valid(beat_valid),
    .beat_overwrite(beat_overwrite),
    .beat_samples(beat_samples),
    .beat_coefficients(beat_coefficients),
    .busy(data_busy)
  );

  mac_array u_mac (
    .clock(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_overwrite(beat_overwrite),
    .beat_samples(beat_samples),
    .beat_coefficients(beat_coefficients),
    .read_row(x1_b[8]),
    .read_column(x1_b[7:6]),
    .accumulator_value(accumulator_value),
    .busy(array_busy),
    .beat_done(beat_done)
  );

  assign mac_busy = r_mac || data_busy || array_busy;

  // ROUTER
  router u_router (
    .clock(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .north_tx_valid(north_tx_valid),
    .north_tx_tag(north_tx_tag),
    .north_tx_data(north_tx_data),
    .north_tx_credit(north_tx_credit),
    .north_rx_valid(north_rx_valid),
    .north_rx_tag(north_rx_tag),
    .north_rx_data(north_rx_data),
    .north_rx_credit(north_rx_credit),
    .north_link_up(north_link_up),
    .north_peer_up(north_peer_up),
    .south_tx_valid(south_tx_valid),
    .south_tx_tag(south_tx_tag),
    .south_tx_data(south_tx_data),
    .south_tx_credit(south_tx_credit),
    .south_rx_valid(south_rx_valid),
    .south_rx_tag(south_rx_tag),
    .south_rx_data(south_rx_data),
    .south_rx_credit(south_rx_credit),
    .south_link_up(south_link_up),
    .south_peer_up(south_peer_up),
    .east_tx_valid(east_tx_valid),
    .east_tx_tag(east_tx_tag),
    .east_tx_data(east_tx_data),
    .east_tx_credit(east_tx_credit),
    .east_rx_valid(east_rx_valid),
    .east_rx_tag(east_rx_tag),
    .east_rx_data(east_rx_data),
    .east_rx_credit(east_rx_credit),
    .east_link_up(east_link_up),
    .east_peer_up(east_peer_up),
    .west_tx_valid(west_tx_valid),
    .west_tx_tag(west_tx_tag),
    .west_tx_data(west_tx_data),
    .west_tx_credit(west_tx_credit),
    .west_rx_valid(west_rx_valid),
    .west_rx_tag(west_rx_tag),
    .west_rx_data(west_rx_data),
    .west_rx_credit(west_rx_credit),
    .west_link_up(west_link_up),
    .west_peer_up(west_peer_up),
    .route_table(route_table),
    .head_tag_hot(head_tag_hot),
    .local_data(local_data),
    .local_pop(local_pop),
    .inject_pop(inject_pop),
    .inject_write(inject_write),
    .inject_tag(inject_tag),
    .inject_data(inject_data),
    .link_is_up(link_status)
  );

endmodule
