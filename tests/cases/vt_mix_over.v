// Vt mix over the limit
// 3 of 10 standard cells are SLVT (30%), so scripts/vt_mix.py must fail. Counting the 7 fillers, decaps and taps
// (17.6%) or the macro (27.3%) as cells would pass it.

module vt_mix_lane (a, y);
 input a;
 output y;
 wire n1;
 wire n2;

 INVx1_ASAP7_75t_SL u_inv (.A(a),
    .Y(n1));
 NAND2xp5_ASAP7_75t_L u_nand (.A(n1),
    .B(a),
    .Y(n2));
 BUFx2_ASAP7_75t_L u_buf (.A(n2),
    .Y(y));
 FILLER_ASAP7_75t_L u_fill ();
endmodule

module vt_mix_over (clk, a, b, y);
 input clk;
 input a;
 input b;
 output [1:0] y;
 wire n1;
 wire n2;
 wire q;

 vt_mix_lane \u_lane[0] (.a(a),
    .y(n1));
 vt_mix_lane \u_lane[1] (.a(b),
    .y(n2));
 BUFx2_ASAP7_75t_SL u_drive (.A(n1),
    .Y(y[0]));
 NAND2xp5_ASAP7_75t_L u_join (.A(n1),
    .B(n2),
    .Y(y[1]));
 DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk),
    .D(n2),
    .QN(q));
 INVx1_ASAP7_75t_L u_out (.A(q));
 fakeram_256x128 u_macro (.clk(clk));
 TAPCELL_ASAP7_75t_L u_tap_0 ();
 TAPCELL_ASAP7_75t_L u_tap_1 ();
 FILLER_ASAP7_75t_L u_fill_0 ();
 FILLER_ASAP7_75t_L u_fill_1 ();
 DECAPx1_ASAP7_75t_L u_decap ();
endmodule
