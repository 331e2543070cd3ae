// Brings an asynchronous active-low reset pin onto core_clk.
module reset_synchronizer (
  input  logic clock,
  input  logic reset_in_n,    // raw pin
  output logic reset_out_n    // synchronous, active low
);

  synchronizer u_synchronizer (
    .clock(clock),
    .data_in(reset_in_n),
    .data_out(reset_out_n)
  );

endmodule
