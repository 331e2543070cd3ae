// Beat address and beat count of one stream block.
module address_generator (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [10:0] base,
  input  logic [10:0] stride,
  input  logic [11:0] count,
  input  logic        advance,

  output logic [10:0] address,
  output logic [11:0] beats,        // beats done in this block
  output logic        final_beat    // the current beat is the block's last
);

  logic        step_clock;

  // The final-beat flag is registered with the count, because tvalid and the
  // grants reach it and the count compare would otherwise sit behind them. It
  // is read only while a block runs, when the count is held.

  // STEP
  clock_gate u_clock_gate (
    .clock(clock),
    .enable(start || advance || !reset_n),
    .test_enable(scan_en),
    .gated_clock(step_clock)
  );

  always_ff @(posedge step_clock) begin
    address <= start ? base : address + stride;
    if (!reset_n || start) begin
      beats <= '0;
      final_beat <= count == 12'd1;
    end else begin
      beats <= beats + 12'd1;
      final_beat <= beats + 12'd2 == count;
    end
  end

endmodule
