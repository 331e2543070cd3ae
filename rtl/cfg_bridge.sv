// Turns a configuration request into a one-cycle select on the core-side bus.
module cfg_bridge
  import quad_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_reset_n,   // synchronized
  input  logic                     cfg_phase,      // high in the core_clk cycle that ends on a cfg_clk edge

  // REQUEST FROM QUAD CONFIG
  input  logic [5:0]               request,        // cfg_clk register, one target
  output logic                     response_error,
  output logic [CFG_DATA_BITS-1:0] response_data,

  // CORE-SIDE BUS
  output logic [5:0]               cfg_select,
  input  logic [5:0][CFG_DATA_BITS-1:0] cfg_rdata
);

  logic                     start;
  logic [CFG_DATA_BITS-1:0] rdata_or;

  // SELECT
  // A request stays up for two core_clk cycles, and only the first of them
  // has cfg_phase low, so each request selects its target exactly once.
  assign start = (|request) & ~cfg_phase;

  always_ff @(posedge core_clk) begin
    cfg_select <= (start & core_reset_n) ? request : 6'd0;
  end

  // The outcome is decided in the cycle before the select. A target that the
  // core reset holds gets no select, and the access ends with SLVERR.
  always_ff @(posedge core_clk) begin
    if (start) begin
      response_error <= ~core_reset_n;
    end
  end

  // READ DATA
  // Captured in every cycle, because the returns are zero outside cycle 3 and
  // quad config takes this register one core_clk cycle after cycle 3 ends.
  always_comb begin
    rdata_or = '0;
    for (int index = 0; index < 6; index++) begin
      rdata_or = rdata_or | cfg_rdata[index];
    end
  end

  always_ff @(posedge core_clk) begin
    response_data <= rdata_or;
  end

  // CHECKS
  always @(posedge core_clk) begin
    if (core_reset_n) begin
      assert ((cfg_select & (cfg_select - 6'd1)) == 6'd0);
      assert ((request & (request - 6'd1)) == 6'd0);
    end
  end

endmodule
