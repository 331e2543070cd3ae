// Divides core_clk by two into cfg_clk and reports the cfg_clk phase.
module clock_divider (
  input  logic core_clk,
  input  logic cfg_reset_n,   // synchronized on core_clk
  input  logic scan_en,
  output logic cfg_clk,
  output logic cfg_phase
);

  logic toggle;
  logic gate_enable;

  // TOGGLE
  // The gate passes a pulse while the toggle is clear, so holding the toggle
  // clear in reset also holds the gate open and the cfg flops see every edge.
  always_ff @(posedge core_clk) begin
    if (!cfg_reset_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  assign gate_enable = ~toggle;

  // CLOCK GATE
  clock_gate u_gate (
    .clock(core_clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clock(cfg_clk)
  );

  // PHASE OUTPUT
  // Loads the next value of gate_enable, so it is high in exactly the core_clk
  // cycles that end on a cfg_clk edge, through reset entry and release too.
  always_ff @(posedge core_clk) begin
    cfg_phase <= ~cfg_reset_n | toggle;
  end

endmodule
