// Code SRAM and the context load that copies one context into the instruction slots.
module context_loader
  import quad_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  // LOAD REQUEST
  input  logic        start_request,
  input  logic [2:0]  start_context,
  input  logic        drained,
  output logic        busy,
  output logic        copy_start,
  output logic [2:0]  copy_context,
  output logic        copying,

  // SLOT WRITE
  output logic        slot_write,
  output logic [3:0]  slot_index,
  output logic [63:0] slot_instruction,

  // CONFIGURATION ACCESS
  input  logic        code_access,
  input  logic        code_write,
  input  logic [6:0]  code_index,
  input  logic [63:0] code_write_data,
  output logic [63:0] code_read_data
);

  logic        draining;
  logic [4:0]  read_slot;       // 16 once every read is issued
  logic        read_issue;
  logic        sram_enable;
  logic [6:0]  sram_address;

  // LOAD SEQUENCE
  // A start during a load restarts it, so the last start always wins.
  assign copy_start = draining && drained && !start_request;
  assign read_issue = (copy_start || copying) && !read_slot[4] && !code_access;
  assign busy = draining || copying;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      draining <= 1'b0;
      copying <= 1'b0;
      read_slot <= 5'd0;
      copy_context <= 3'd0;
      slot_write <= 1'b0;
      slot_index <= 4'd0;
    end else begin
      slot_write <= read_issue;
      if (read_issue) begin
        slot_index <= read_slot[3:0];
      end

      if (start_request) begin
        draining <= 1'b1;
        copying <= 1'b0;
        copy_context <= start_context;
      end else if (copy_start) begin
        draining <= 1'b0;
        copying <= 1'b1;
      end else if (read_slot[4]) begin
        copying <= 1'b0;
      end

      if (start_request) begin
        read_slot <= 5'd0;
      end else if (read_issue) begin
        read_slot <= read_slot + 5'd1;
      end
    end
  end

  // CODE SRAM
  // A configuration access takes the port in its cycle, and the loader
  // repeats the read that it lost in the next.
  assign sram_enable = code_access || read_issue;
  assign sram_address = code_access ? code_index : {copy_context, read_slot[3:0]};

  sram_128x64 u_code (
    .clock(clock),
    .enable(sram_enable),
    .write(code_access && code_write),
    .address(sram_address),
    .write_data(code_write_data),
    .read_data(code_read_data)
  );

  assign slot_instruction = code_read_data;

endmodule
