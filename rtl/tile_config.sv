// Tile registers, route tables and the configuration port.
module tile_config
  import quad_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // CONFIGURATION PORT
  input  logic        cfg_select,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // CONTROL
  output logic        run,
  output logic        run_start,
  output logic [2:0]  run_start_context,
  input  logic        halt,
  input  logic        copy_start,
  input  logic [2:0]  copy_context,
  output logic [47:0] route_table,

  // CODE SRAM ACCESS
  output logic        code_access,
  output logic        code_write,
  output logic [6:0]  code_index,
  output logic [63:0] code_write_data,
  input  logic [63:0] code_read_data,

  // STATUS
  input  logic        issuing,
  input  logic        loader_busy,
  input  logic        mac_busy,
  input  logic [7:0]  predicates,
  input  logic [3:0]  return_occupancy,
  input  logic [2:0]  request_credits,
  input  logic [3:0]  link_status,
  input  logic        beat_done
);

  localparam logic [9:0] ADDR_CONTROL     = 10'h100;
  localparam logic [9:0] ADDR_STATUS      = 10'h101;
  localparam logic [9:0] ADDR_CYCLES      = 10'h102;
  localparam logic [9:0] ADDR_MAC_BEATS   = 10'h103;
  localparam logic [9:0] ADDR_MAC_COLUMNS = 10'h104;

  // ACCESS REGISTER
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_clock;

  clock_gate u_access_gate (
    .clock(clock),
    .enable(cfg_select),
    .test_enable(scan_en),
    .gated_clock(access_clock)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_select;
    end
  end

  always_ff @(posedge access_clock) begin
    access_write <= cfg_write;
    access_addr <= cfg_addr;
    access_wdata <= cfg_wdata;
  end

  // DECODE
  logic       in_code;
  logic       in_route;
  logic [2:0] route_context;
  logic       route_high;
  logic       write_control;
  logic       write_route;
  logic       read_access;

  assign in_code = (access_addr[9:8] == 2'b00);
  assign in_route = (access_addr[9:4] == 6'h14);
  assign route_context = access_addr[3:1];
  assign route_high = access_addr[0];
  assign write_control = access_valid && access_write && (access_addr == ADDR_CONTROL);
  assign write_route = access_valid && access_write && in_route;
  assign read_access = access_valid && !access_write;

  // CODE ACCESS
  // A low half waits in a holding register until its high half arrives.
  logic [31:0] code_low_half;
  logic        code_low_clock;

  clock_gate u_code_low_gate (
    .clock(clock),
    .enable((access_valid && access_write && in_code && !access_addr[0]) || !reset_n),
    .test_enable(scan_en),
    .gated_clock(code_low_clock)
  );

  always_ff @(posedge code_low_clock) begin
    code_low_half <= access_wdata & {32{reset_n}};
  end

  assign code_access = access_valid && in_code && (!access_write || access_addr[0]);
  assign code_write = access_write;
  assign code_index = access_addr[7:1];
  assign code_write_data = {access_wdata, code_low_half};

  // CONTROL
  logic       halted;
  logic [2:0] start_context;

  assign run_start = write_control && access_wdata[0] && !run;
  assign run_start_context = access_wdata[6:4];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      run <= 1'b0;
      halted <= 1'b0;
      start_context <= 3'd0;
    end else begin
      if (write_control) begin
        start_context <= access_wdata[6:4];
      end

      if (run_start) begin
        run <= 1'b1;
        halted <= 1'b0;
      end else if (halt) begin
        run <= 1'b0;
        halted <= 1'b1;
      end else if (write_control && !access_wdata[0]) begin
        run <= 1'b0;
      end
    end
  end

  // COUNTERS
  logic [31:0] cycles;
  logic [31:0] mac_beats;

  always_ff @(posedge clock) begin
    if (!reset_n || run_start) begin
      cycles <= 32'd0;
    end else if (issuing) begin
      cycles <= cycles + 32'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || run_start) begin
      mac_beats <= 32'd0;
    end else if (beat_done) begin
      mac_beats <= mac_beats + 32'd1;
    end
  end

  // ROUTE TABLES
  // The current context's table is kept in its own register so that the
  // router's head lookup starts from flops and not from an 8-way mux.
  logic [7:0][47:0] route_storage;
  logic [7:0][47:0] route_storage_next;
  logic [2:0]       current_context;
  logic [2:0]       current_context_next;
  logic [23:0]      route_write_fields;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      route_write_fields[3*t +: 3] = access_wdata[4*t +: 3];
      route_write_fields[12 + 3*t +: 3] = access_wdata[16 + 4*t +: 3];
    end
  end

  always_comb begin
    route_storage_next = route_storage;
    if (write_route) begin
      if (route_high) begin
        case (route_context)
          3'd0: route_storage_next[0][47:24] = route_write_fields;
          3'd1: route_storage_next[1][47:24] = route_write_fields;
          3'd2: route_storage_next[2][47:24] = route_write_fields;
          3'd3: route_storage_next[3][47:24] = route_write_fields;
          3'd4: route_storage_next[4][47:24] = route_write_fields;
          3'd5: route_storage_next[5][47:24] = route_write_fields;
          3'd6: route_storage_next[6][47:24] = route_write_fields;
          3'd7: route_storage_next[7][47:24] = route_write_fields;
        endcase
      end else begin
        case (route_context)
          3'd0: route_storage_next[0][23:0] = route_write_fields;
          3'd1: route_storage_next[1][23:0] = route_write_fields;
          3'd2: route_storage_next[2][23:0] = route_write_fields;
          3'd3: route_storage_next[3][23:0] = route_write_fields;
          3'd4: route_storage_next[4][23:0] = route_write_fields;
          3'd5: route_storage_next[5][23:0] = route_write_fields;
          3'd6: route_storage_next[6][23:0] = route_write_fields;
          3'd7: route_storage_next[7][23:0] = route_write_fields;
        endcase
      end
    end
  end

  assign current_context_next = copy_start ? copy_context : current_context;

  for (genvar c = 0; c < 8; c++) begin : g_route
    logic        route_clock;
    logic [47:0] table_entries;

    clock_gate u_gate (
      .clock(clock),
      .enable((write_route && (route_context == 3'(c))) || !reset_n),
      .test_enable(scan_en),
      .gated_clock(route_clock)
    );

    always_ff @(posedge route_clock) begin
      table_entries <= route_storage_next[c] & {48{reset_n}};
    end

    assign route_storage[c] = table_entries;
  end

  logic route_active_clock;

  clock_gate u_route_active_gate (
    .clock(clock),
    .enable(write_route || copy_start || !reset_n),
    .test_enable(scan_en),
    .gated_clock(route_active_clock)
  );

  always_ff @(posedge route_active_clock) begin
    route_table <= route_storage_next[current_context_next] & {48{reset_n}};
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      current_context <= 3'd0;
    end else begin
      current_context <= current_context_next;
    end
  end

  // READ DATA
  // Registers are sampled in cycle 1 and the code SRAM answers in cycle 2,
  // so both meet in one register that drives the port in cycle 3.
  logic [31:0] register_read;
  logic [31:0] read_hold;
  logic        read_pending;
  logic        read_code;
  logic        read_code_high;
  logic        read_hold_clock;
  logic [47:0] selected_routes;
  assign selected_routes = route_storage[route_context];

  always_comb begin
    register_read = 32'd0;
    if (in_route) begin
      for (int t = 0; t < 4; t++) begin
        register_read[4*t +: 3] = selected_routes[24*route_high + 3*t +: 3];
        register_read[16 + 4*t +: 3] = selected_routes[24*route_high + 12 + 3*t +: 3];
      end
    end
    case (access_addr)
      ADDR_CONTROL: register_read = {25'd0, start_context, 3'd0, run};
      ADDR_STATUS: register_read = {4'd0, link_status, 1'd0, request_credits, return_occupancy, predicates, mac_busy, current_context, 1'b0, loader_busy, halted, issuing};
      ADDR_CYCLES: register_read = cycles;
      ADDR_MAC_BEATS: register_read = mac_beats;
      ADDR_MAC_COLUMNS: register_read = 32'(MAC_COLUMNS);
      default: ;
    endcase
  end

  clock_gate u_read_hold_gate (
    .clock(clock),
    .enable(read_access && !in_code),
    .test_enable(scan_en),
    .gated_clock(read_hold_clock)
  );

  always_ff @(posedge read_hold_clock) begin
    read_hold <= register_read;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_code <= 1'b0;
      read_code_high <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      read_pending <= read_access;
      read_code <= in_code;
      read_code_high <= access_addr[0];
      if (!read_pending) begin
        cfg_rdata <= 32'd0;
      end else if (read_code) begin
        cfg_rdata <= read_code_high ? code_read_data[63:32] : code_read_data[31:0];
      end else begin
        cfg_rdata <= read_hold;
      end
    end
  end

endmodule
