// CDEF filter lane

module ppf_cdef_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic [6:0]   advance,
  input  logic [599:0] window,
  input  logic [4:0]   row_ok,
  input  logic [11:0]  col_ok,
  input  logic         half,
  input  logic         pass,
  input  logic [9:0]   pass_sample,
  input  logic [2:0]   dir,
  input  logic [5:0]   pri_2,
  input  logic [4:0]   sec_2,
  input  logic [3:0]   pri_shift_2,
  input  logic [3:0]   sec_shift_2,
  input  logic         pri_odd_3,
  output logic [9:0]   y
);

  localparam int TAPS = 12;

  // Tap offsets
  // Taps 0 to 3 are the primary taps (k = 0, 1 and both signs), 4 to 7 the
  // secondary taps of dir + 2 and 8 to 11 those of dir - 2.
  function automatic int offset_row(input int d, input int k);
    case (d)
      0: offset_row = (k == 0) ? -1 : -2;
      1: offset_row = (k == 0) ? 0 : -1;
      2: offset_row = 0;
      3: offset_row = (k == 0) ? 0 : 1;
      4: offset_row = (k == 0) ? 1 : 2;
      5: offset_row = (k == 0) ? 1 : 2;
      6: offset_row = (k == 0) ? 1 : 2;
      default: offset_row = (k == 0) ? 1 : 2;
    endcase
  endfunction

  function automatic int offset_col(input int d, input int k);
    case (d)
      0: offset_col = (k == 0) ? 1 : 2;
      1: offset_col = (k == 0) ? 1 : 2;
      2: offset_col = (k == 0) ? 1 : 2;
      3: offset_col = (k == 0) ? 1 : 2;
      4: offset_col = (k == 0) ? 1 : 2;
      5: offset_col = (k == 0) ? 0 : 1;
      6: offset_col = 0;
      default: offset_col = (k == 0) ? 0 : -1;
    endcase
  endfunction

  function automatic int tap_dir(input int t, input int d);
    if (t < 4) begin
      tap_dir = d;
    end else if (t < 8) begin
      tap_dir = (d + 2) % 8;
    end else begin
      tap_dir = (d + 6) % 8;
    end
  endfunction

  // Gather the taps and the centre sample
  // Each tap is one of 16 window samples, chosen by the direction and half.
  logic [9:0] gather_value [0:TAPS-1];
  logic       gather_ok [0:TAPS-1];
  logic [9:0] gather_x;

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic [9:0] candidate_value [0:15];
    logic       candidate_ok [0:15];

    for (genvar i = 0; i < 16; i++) begin : g_candidate
      localparam int D = tap_dir(t, i / 2);
      localparam int K = (t / 2) % 2;
      localparam int SIGN = (t % 2 == 0) ? 1 : -1;
      localparam int R = 2 + SIGN * offset_row(D, K);
      localparam int C = 2 + 4 * (i % 2) + LANE + SIGN * offset_col(D, K);

      assign candidate_value[i] = window[120*R + 10*C +: 10];
      assign candidate_ok[i] = row_ok[R] & col_ok[C];
    end

    assign gather_value[t] = candidate_value[{dir, half}];
    assign gather_ok[t] = candidate_ok[{dir, half}] & ~pass;
  end

  assign gather_x = pass ? pass_sample : (half ? window[240 + 10*(6+LANE) +: 10] : window[240 + 10*(2+LANE) +: 10]);

  logic [9:0] tap_value [0:TAPS-1];
  logic       tap_ok [0:TAPS-1];
  logic [9:0] centre [0:5];

  always_ff @(posedge clk) begin
    if (advance[0]) begin
      for (int t = 0; t < TAPS; t++) begin
        tap_value[t] <= gather_value[t];
        tap_ok[t] <= gather_ok[t];
      end
      centre[0] <= gather_x;
    end
  end

  // Differences
  // The centre sample is carried inverted at every other stage, so that a
  // hop needs no inverter behind the library's inverting flip-flops.
  logic [9:0] magnitude [0:TAPS-1];
  logic       negative [0:TAPS-1];
  logic       diff_ok [0:TAPS-1];

  always_ff @(posedge clk) begin
    if (advance[1]) begin
      for (int t = 0; t < TAPS; t++) begin
        logic [10:0] up;
        logic [9:0]  down;
        up = {1'b0, tap_value[t]} - {1'b0, centre[0]};
        down = centre[0] - tap_value[t];
        negative[t] <= up[10];
        magnitude[t] <= up[10] ? down : up[9:0];
        diff_ok[t] <= tap_ok[t];
      end
      centre[1] <= ~centre[0];
    end
  end

  // Constrain, first half: the damped threshold
  // Magnitudes saturate at 64 from here on, since no threshold exceeds 60
  // and no offset exceeds 57.
  logic [5:0] room [0:TAPS-1];
  logic [6:0] clipped [0:TAPS-1];
  logic       sign_3 [0:TAPS-1];
  logic       ok_3 [0:TAPS-1];
  logic [6:0] rise_3 [0:5];
  logic [6:0] fall_3 [0:5];

  function automatic logic [6:0] larger(input logic [6:0] a, input logic [6:0] b);
    larger = (a > b) ? a : b;
  endfunction

  always_ff @(posedge clk) begin
    if (advance[2]) begin
      for (int t = 0; t < TAPS; t++) begin
        logic [9:0] damped;
        logic [5:0] limit;
        limit = (t < 4) ? pri_2 : {1'b0, sec_2};
        damped = magnitude[t] >> ((t < 4) ? pri_shift_2 : sec_shift_2);
        room[t] <= (damped > {4'd0, limit}) ? 6'd0 : limit - damped[5:0];
        clipped[t] <= (magnitude[t] > 10'd64) ? 7'd64 : magnitude[t][6:0];
        sign_3[t] <= negative[t];
        ok_3[t] <= diff_ok[t];
      end
      for (int p = 0; p < 6; p++) begin
        logic [6:0] a;
        logic [6:0] b;
        a = (magnitude[2*p] > 10'd64) ? 7'd64 : magnitude[2*p][6:0];
        b = (magnitude[2*p+1] > 10'd64) ? 7'd64 : magnitude[2*p+1][6:0];
        rise_3[p] <= larger((diff_ok[2*p] & ~negative[2*p]) ? a : 7'd0,
                            (diff_ok[2*p+1] & ~negative[2*p+1]) ? b : 7'd0);
        fall_3[p] <= larger((diff_ok[2*p] & negative[2*p]) ? a : 7'd0,
                            (diff_ok[2*p+1] & negative[2*p+1]) ? b : 7'd0);
      end
      centre[2] <= ~centre[1];
    end
  end

  // Constrain, second half, and the weighted terms
  // A negative term is added as its complement plus one, the ones being
  // collected in a correction operand.
  function automatic logic [23:0] compress(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
    logic [11:0] s;
    logic [10:0] k;
    s = a ^ b ^ c;
    k = (a[10:0] & b[10:0]) | (a[10:0] & c[10:0]) | (b[10:0] & c[10:0]);
    compress = {k, 1'b0, s};
  endfunction

  logic [11:0] terms_4 [0:11];
  logic [6:0]  rise_4 [0:2];
  logic [6:0]  fall_4 [0:2];

  always_ff @(posedge clk) begin
    if (advance[3]) begin
      logic [5:0]  m [0:TAPS-1];
      logic [11:0] op [0:16];
      logic [4:0]  negatives;
      logic [23:0] level [0:4];

      for (int t = 0; t < TAPS; t++) begin
        m[t] = ok_3[t] ? ((clipped[t] < {1'b0, room[t]}) ? clipped[t][5:0] : room[t]) : 6'd0;
      end

      // Primary weights are 4 and 2, or 3 and 3; secondary weights 2 and 1
      for (int t = 0; t < 2; t++) begin
        op[2*t] = pri_odd_3 ? {5'd0, m[t], 1'b0} : {4'd0, m[t], 2'b00};
        op[2*t+1] = pri_odd_3 ? {6'd0, m[t]} : 12'd0;
        op[4+2*t] = {5'd0, m[2+t], 1'b0};
        op[5+2*t] = pri_odd_3 ? {6'd0, m[2+t]} : 12'd0;
      end
      op[8] = {5'd0, m[4], 1'b0};
      op[9] = {5'd0, m[5], 1'b0};
      op[10] = {6'd0, m[6]};
      op[11] = {6'd0, m[7]};
      op[12] = {5'd0, m[8], 1'b0};
      op[13] = {5'd0, m[9], 1'b0};
      op[14] = {6'd0, m[10]};
      op[15] = {6'd0, m[11]};

      negatives = 5'd0;
      for (int i = 0; i < 16; i++) begin
        logic s;
        if (i < 8) begin
          s = sign_3[i / 2];
        end else begin
          s = sign_3[i - 4];
        end
        if (s) begin
          op[i] = ~op[i];
          negatives = negatives + 5'd1;
        end
      end
      op[16] = {7'd0, negatives};

      // First compression level: 17 operands to 12
      for (int i = 0; i < 5; i++) begin
        level[i] = compress(op[3*i], op[3*i+1], op[3*i+2]);
        terms_4[2*i] <= level[i][11:0];
        terms_4[2*i+1] <= level[i][23:12];
      end
      terms_4[10] <= op[15];
      terms_4[11] <= op[16];

      for (int p = 0; p < 3; p++) begin
        rise_4[p] <= larger(rise_3[2*p], rise_3[2*p+1]);
        fall_4[p] <= larger(fall_3[2*p], fall_3[2*p+1]);
      end
      centre[3] <= ~centre[2];
    end
  end

  // Sum of the terms
  logic [11:0] total_5;
  logic [6:0]  rise_5;
  logic [6:0]  fall_5;

  always_ff @(posedge clk) begin
    if (advance[4]) begin
      logic [23:0] a0;
      logic [23:0] a1;
      logic [23:0] a2;
      logic [23:0] a3;
      logic [23:0] b0;
      logic [23:0] b1;
      logic [23:0] c0;
      logic [23:0] c1;
      logic [23:0] d0;
      logic [23:0] e0;
      // 12 to 8
      a0 = compress(terms_4[0], terms_4[1], terms_4[2]);
      a1 = compress(terms_4[3], terms_4[4], terms_4[5]);
      a2 = compress(terms_4[6], terms_4[7], terms_4[8]);
      a3 = compress(terms_4[9], terms_4[10], terms_4[11]);
      // 8 to 6, 6 to 4, 4 to 3, 3 to 2
      b0 = compress(a0[11:0], a0[23:12], a1[11:0]);
      b1 = compress(a1[23:12], a2[11:0], a2[23:12]);
      c0 = compress(b0[11:0], b0[23:12], b1[11:0]);
      c1 = compress(b1[23:12], a3[11:0], a3[23:12]);
      d0 = compress(c0[11:0], c0[23:12], c1[11:0]);
      e0 = compress(d0[11:0], d0[23:12], c1[23:12]);
      total_5 <= e0[11:0] + e0[23:12];
      rise_5 <= larger(larger(rise_4[0], rise_4[1]), rise_4[2]);
      fall_5 <= larger(larger(fall_4[0], fall_4[1]), fall_4[2]);
      centre[4] <= ~centre[3];
    end
  end

  // Rounded offset, clipped to the largest and smallest tap
  logic signed [7:0] offset_6;

  always_ff @(posedge clk) begin
    if (advance[5]) begin
      logic signed [7:0] coarse;
      logic              round_up;
      logic signed [7:0] offset;
      coarse = total_5[11:4];
      round_up = (total_5[3:0] > 4'd8) | ((total_5[3:0] == 4'd8) & ~total_5[11]);
      offset = coarse + 8'(round_up);
      if (offset > $signed({1'b0, rise_5})) begin
        offset_6 <= $signed({1'b0, rise_5});
      end else if (offset < -$signed({1'b0, fall_5})) begin
        offset_6 <= -$signed({1'b0, fall_5});
      end else begin
        offset_6 <= offset;
      end
      centre[5] <= ~centre[4];
    end
  end

  // Filtered sample
  always_ff @(posedge clk) begin
    if (advance[6]) begin
      y <= 10'($signed({2'b00, ~centre[5]}) + 12'(offset_6));
    end
  end

endmodule
