module short_chain (core_clk,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clock;
 wire gate_enable;
 wire first_q;
 wire second_q;
 wire lockup_q;
 wire third_q;
 wire fourth_q;
 wire fifth_q;

 TIELOx1_ASAP7_75t_L enable_tie (.L(gate_enable));
 ICGx2_ASAP7_75t_L clock_gate (.CLK(core_clk),
    .ENA(gate_enable),
    .SE(scan_en),
    .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_L first (.CLK(core_clk),
    .D(third_q),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(first_q));
 SDFHx2_ASAP7_75t_R second (.CLK(core_clk),
    .D(first_q),
    .SE(scan_en),
    .SI(first_q),
    .QN(second_q));
 DLLx1_ASAP7_75t_L scan_lockup_0_2 (.CLK(core_clk),
    .D(second_q),
    .Q(lockup_q));
 SDFHx1_ASAP7_75t_L third (.CLK(gated_clock),
    .D(second_q),
    .SE(scan_en),
    .SI(lockup_q),
    .QN(third_q));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(third_q),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_SL fourth (.CLK(core_clk),
    .D(fifth_q),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(fourth_q));
 SDFHx1_ASAP7_75t_L fifth (.CLK(core_clk),
    .D(fourth_q),
    .SE(scan_en),
    .SI(fourth_q),
    .QN(fifth_q));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(fifth_q),
    .Y(scan_out[1]));
endmodule
