module \lane$slvt_excess.u_lane (a, y);
  input a;
  wire a;
  output y;
  wire y;
  wire inverted;
  INVx2_ASAP7_75t_SL _0_ (
    .A(a),
    .Y(inverted)
  );
  BUFx4_ASAP7_75t_R _1_ (
    .A(inverted),
    .Y(y)
  );
endmodule

(* top = 1 *)
module slvt_excess (clock, a, y);
  input clock;
  wire clock;
  input [1:0] a;
  wire [1:0] a;
  output [1:0] y;
  wire [1:0] y;
  wire [1:0] lane_out;
  \lane$slvt_excess.u_lane \u_lane[0] (
    .a(a[0]),
    .y(lane_out[0])
  );
  \lane$slvt_excess.u_lane \u_lane[1] (
    .a(a[1]),
    .y(lane_out[1])
  );
  DFFHQNx1_ASAP7_75t_R \y_q[0] (
    .CLK(clock),
    .D(lane_out[0]),
    .QN(y[0])
  );
  DFFHQNx1_ASAP7_75t_L \y_q[1] (
    .CLK(clock),
    .D(lane_out[1]),
    .QN(y[1])
  );
  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  fakeram_256x64 u_sram ();
endmodule
