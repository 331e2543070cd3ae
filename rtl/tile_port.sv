// One compute tile's memory port: in-order request buffer, request credits and response register.
module tile_port (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // TILE SIDE
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [10:0] req_addr,
  input  logic [63:0] req_wdata,
  output logic        req_credit,
  output logic        rsp_valid,
  output logic [63:0] rsp_data,

  // BANK SIDE
  output logic        head_valid,
  output logic        head_write,
  output logic [10:0] head_address,
  output logic [63:0] head_wdata,
  input  logic        head_granted,
  input  logic [63:0] read_data
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_write;
  logic [10:0]      entry_address [DEPTH];
  logic [63:0]      entry_wdata [DEPTH];
  logic [2:0]       tail;              // pointers carry a wrap bit above the entry index
  logic [2:0]       head;
  logic [2:0]       startup_credits;   // credits still to grant after reset
  logic             load_pending;      // a load of this port reads its bank now
  logic             response_clock;

  // BUFFER ENTRIES
  // Each entry is written straight from the port pins, so the only logic ahead of
  // the buffer is the clock gate enable.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clock;
    logic        write;
    logic [10:0] address;
    logic [63:0] wdata;

    assign entry_load[k] = req_valid && tail[1:0] == 2'(k);

    clock_gate u_clock_gate (
      .clock(clock),
      .enable(entry_load[k]),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      write <= req_write;
      address <= req_addr;
      wdata <= req_wdata;
    end

    assign entry_write[k] = write;
    assign entry_address[k] = address;
    assign entry_wdata[k] = wdata;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tail <= '0;
      head <= '0;
    end else begin
      tail <= tail + 3'(req_valid);
      head <= head + 3'(head_granted);
    end
  end

  // HEAD REQUEST
  assign head_valid = head != tail;
  assign head_write = entry_write[head[1:0]];
  assign head_address = entry_address[head[1:0]];
  assign head_wdata = entry_wdata[head[1:0]];

  // CREDITS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      startup_credits <= 3'(DEPTH);
      req_credit <= 1'b0;
    end else begin
      startup_credits <= startup_credits - 3'(startup_credits != '0);
      req_credit <= head_granted || startup_credits != '0;
    end
  end

  // RESPONSE
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      load_pending <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      load_pending <= head_granted && !head_write;
      rsp_valid <= load_pending;
    end
  end

  clock_gate u_response_gate (
    .clock(clock),
    .enable(load_pending),
    .test_enable(scan_en),
    .gated_clock(response_clock)
  );

  always_ff @(posedge response_clock) begin
    rsp_data <= read_data;
  end

  // CHECKS
  // Credits held by the tile are counted here for the checks alone; nothing else
  // reads the count, so synthesis drops it with the assertions.
  logic [2:0] tile_credits;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tile_credits <= '0;
    end else begin
      tile_credits <= tile_credits + 3'(req_credit) - 3'(req_valid);
    end
  end

  request_had_credit: assert property (@(posedge clock) disable iff (!reset_n) !(req_valid && tile_credits == '0));
  no_overflow: assert property (@(posedge clock) disable iff (!reset_n) !(req_valid && tail - head == 3'(DEPTH)));
  startup_before_traffic: assert property (@(posedge clock) disable iff (!reset_n) !(head_granted && startup_credits != '0));

endmodule
