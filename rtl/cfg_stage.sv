// Register stage of the configuration bus, access eastward and read returns westward.

// Kept whole through synthesis, so that the floorplan can fence the stage's cells by instance name.
(* keep_hierarchy *)
module cfg_stage
  import quad_pkg::*;
#(
  parameter logic [5:0] TARGETS = 6'h3F,    // selects carried: targets served here or further east
  parameter int RETURNS = 1                 // returns merged here, the next stage's included
) (
  input  logic                                  core_clk,
  input  logic                                  reset_in_n,     // synchronous, from the synchronizer or the stage before
  output logic                                  reset_out_n,

  // ACCESS, EASTWARD
  input  logic [5:0]                            select_in,      // 0 memory tile, 1 to 4 tiles 0 to 3, 5 link control
  input  logic                                  write_in,
  input  logic [CFG_ADDR_BITS-1:0]              addr_in,
  input  logic [CFG_DATA_BITS-1:0]              wdata_in,
  output logic [5:0]                            select_out,
  output logic                                  write_out,
  output logic [CFG_ADDR_BITS-1:0]              addr_out,
  output logic [CFG_DATA_BITS-1:0]              wdata_out,

  // READ RETURNS, WESTWARD
  input  logic [RETURNS-1:0][CFG_DATA_BITS-1:0] rdata_in,
  output logic [CFG_DATA_BITS-1:0]              rdata_out
);

  logic [CFG_DATA_BITS-1:0] rdata_any;

  // RESET
  // The core reset moves one stage a cycle, as the select does, so a stage and
  // the link monitors behind it are out of reset by the time the first select
  // after a core reset reaches them.
  always_ff @(posedge core_clk) begin
    reset_out_n <= reset_in_n;
  end

  // ACCESS
  always_ff @(posedge core_clk) begin
    if (!reset_out_n) begin
      select_out <= 6'd0;
    end else begin
      select_out <= select_in & TARGETS;
    end
  end

  // The bridge holds write, address and data from its select to the response,
  // so these follow it every cycle and need no enable.
  always_ff @(posedge core_clk) begin
    write_out <= write_in;
    addr_out <= addr_in;
    wdata_out <= wdata_in;
  end

  // READ RETURNS
  // Every return is zero outside its own cycle 3, so an OR merges them.
  always_comb begin
    rdata_any = '0;
    for (int index = 0; index < RETURNS; index++) begin
      rdata_any = rdata_any | rdata_in[index];
    end
  end

  always_ff @(posedge core_clk) begin
    rdata_out <= rdata_any;
  end

endmodule
