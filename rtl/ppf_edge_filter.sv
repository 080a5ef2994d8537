// Deblocking edge filter

module ppf_edge_filter #(
  parameter bit WIDE      = 1'b1,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 advance,
  input  logic [2:0]           sharpness,

  input  logic                 in_valid,
  input  logic                 in_on,
  input  logic [1:0]           in_length,
  input  logic [5:0]           in_level,
  input  logic [69:0]          in_p,
  input  logic [69:0]          in_q,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [59:0]          out_p,
  output logic [59:0]          out_q,
  output logic [5:0]           out_p_write,
  output logic [5:0]           out_q_write
);

  // Lengths: 0 is 4 taps, 1 is 6, 2 is 8, 3 is 14
  localparam logic [1:0] LENGTH_4  = 2'd0;
  localparam logic [1:0] LENGTH_6  = 2'd1;
  localparam logic [1:0] LENGTH_8  = 2'd2;
  localparam logic [1:0] LENGTH_14 = 2'd3;

  function automatic logic [9:0] distance(input logic [9:0] a, input logic [9:0] b);
    logic [10:0] forward;
    logic [9:0]  backward;
    forward  = {1'b0, a} - {1'b0, b};
    backward = b - a;
    return forward[10] ? backward : forward[9:0];
  endfunction

  // True when the samples differ by at most 4 (the flatness bound at 10 bits)
  function automatic logic near(input logic [9:0] a, input logic [9:0] b);
    logic [10:0] d;
    d = {1'b0, a} - {1'b0, b};
    return ((d[10:3] == 8'd0) && (!d[2] || (d[1:0] == 2'd0))) || (&d[10:2]);
  endfunction

  function automatic logic [9:0] clip_pixel(input logic signed [11:0] v);
    if (v < 0)
      return 10'd0;
    else if (v > 12'sd1023)
      return 10'd1023;
    else
      return v[9:0];
  endfunction

  // Unpack the line: x[0] is p6, x[6] is p0, x[7] is q0, x[13] is q6
  logic [9:0] x [14];

  always_comb
    for (int i = 0; i < 7; i++) begin
      x[6 - i] = in_p[10*i +: 10];
      x[7 + i] = in_q[10*i +: 10];
    end

  //--------------------------------------------------------------------------
  // Stage 1: thresholds, sample distances, narrow-filter terms
  //--------------------------------------------------------------------------

  logic [1:0]         shift;
  logic [5:0]         scaled;
  logic [5:0]         ceiling;
  logic [5:0]         limit;
  logic [7:0]         blimit;
  logic signed [10:0] p1_q1;
  logic signed [9:0]  narrow_a;

  always_comb begin
    shift   = (sharpness > 3'd4) ? 2'd2 : ((sharpness != 3'd0) ? 2'd1 : 2'd0);
    scaled  = in_level >> shift;
    ceiling = 6'd9 - {3'd0, sharpness};
    if (scaled == 6'd0)
      limit = 6'd1;
    else if ((sharpness != 3'd0) && (scaled > ceiling))
      limit = ceiling;
    else
      limit = scaled;
    blimit = {1'b0, in_level, 1'b0} + 8'd4 + {2'd0, limit};

    p1_q1 = $signed({1'b0, x[5]}) - $signed({1'b0, x[8]});
    if (p1_q1 > 11'sd511)
      narrow_a = 10'sd511;
    else if (p1_q1 < -11'sd512)
      narrow_a = -10'sd512;
    else
      narrow_a = p1_q1[9:0];
  end

  logic                 s1_valid;
  logic                 s1_on;
  logic [1:0]           s1_length;
  logic [TAG_WIDTH-1:0] s1_tag;
  logic [5:0]           s1_limit;
  logic [7:0]           s1_blimit;
  logic [1:0]           s1_thresh;
  logic [9:0]           s1_p1_p0;
  logic [9:0]           s1_q1_q0;
  logic [9:0]           s1_p0_q0;
  logic [8:0]           s1_p1_q1_half;
  logic signed [9:0]    s1_narrow_a;
  logic signed [10:0]   s1_narrow_b;
  logic [9:0]           s1_p1;
  logic [9:0]           s1_p0;
  logic [9:0]           s1_q0;
  logic [9:0]           s1_q1;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_on    <= 1'b0;
    end else if (advance) begin
      s1_valid <= in_valid;
      s1_on    <= in_valid && in_on;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_length <= WIDE ? in_length : LENGTH_4;
      s1_tag    <= in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid && in_on) begin
      s1_limit    <= limit;
      s1_blimit   <= blimit;
      s1_thresh   <= in_level[5:4];
      s1_p1_p0    <= distance(x[5], x[6]);
      s1_q1_q0    <= distance(x[8], x[7]);
      s1_p0_q0    <= distance(x[6], x[7]);
      s1_p1_q1_half <= 9'(distance(x[5], x[8]) >> 1);
      s1_narrow_a <= narrow_a;
      s1_narrow_b <= $signed({1'b0, x[7]}) - $signed({1'b0, x[6]});
      s1_p1       <= x[5];
      s1_p0       <= x[6];
      s1_q0       <= x[7];
      s1_q1       <= x[8];
    end
  end

  //--------------------------------------------------------------------------
  // Stage 2: threshold compares, flatness, narrow-filter sums
  //--------------------------------------------------------------------------

  logic [7:0]         s1_l;
  logic [3:0]         s1_t;
  logic               hev;
  logic               mask_4;
  logic [11:0]        base_sum;
  logic signed [12:0] narrow_3b;
  logic signed [12:0] narrow_hev;

  always_comb begin
    s1_l       = {s1_limit, 2'b00};
    s1_t       = {s1_thresh, 2'b00};
    hev        = (s1_p1_p0 > {6'd0, s1_t}) || (s1_q1_q0 > {6'd0, s1_t});
    mask_4     = (s1_p1_p0 <= {2'd0, s1_l}) && (s1_q1_q0 <= {2'd0, s1_l});
    base_sum   = {1'b0, s1_p0_q0, 1'b0} + {3'd0, s1_p1_q1_half};
    narrow_3b  = 13'(s1_narrow_b) + (13'(s1_narrow_b) <<< 1);
    narrow_hev = 13'(s1_narrow_a) + 13'(s1_narrow_b) + (13'(s1_narrow_b) <<< 1);
  end

  logic                 s2_valid;
  logic                 s2_on;
  logic [1:0]           s2_length;
  logic [TAG_WIDTH-1:0] s2_tag;
  logic                 s2_hev;
  logic                 s2_mask_4;
  logic [11:0]          s2_base_sum;
  logic [9:0]           s2_b;
  logic signed [12:0]   s2_narrow_3b;
  logic signed [12:0]   s2_narrow_hev;
  logic [9:0]           s2_p1;
  logic [9:0]           s2_p0;
  logic [9:0]           s2_q0;
  logic [9:0]           s2_q1;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_on    <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s2_on    <= s1_on;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_length <= s1_length;
      s2_tag    <= s1_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s1_on) begin
      s2_hev        <= hev;
      s2_mask_4     <= mask_4;
      s2_base_sum   <= base_sum;
      s2_b          <= {s1_blimit, 2'b00};
      s2_narrow_3b  <= narrow_3b;
      s2_narrow_hev <= narrow_hev;
      s2_p1         <= s1_p1;
      s2_p0         <= s1_p0;
      s2_q0         <= s1_q0;
      s2_q1         <= s1_q1;
    end
  end

  //--------------------------------------------------------------------------
  // Stage 3: filter decision, narrow-filter steps
  //--------------------------------------------------------------------------

  // Wide-filter terms and masks, tied off in the narrow-only build
  logic        s2_mask_6;
  logic        s2_mask_8;
  logic        s2_flat_6;
  logic        s2_flat_8;
  logic        s2_flat_14;
  logic [59:0] s3_wide_14_p;
  logic [59:0] s3_wide_14_q;
  logic [29:0] s3_wide_8_p;
  logic [29:0] s3_wide_8_q;
  logic [19:0] s3_wide_6_p;
  logic [19:0] s3_wide_6_q;

  logic               apply;
  logic               flat;
  logic               use_narrow;
  logic               use_14;
  logic               use_8;
  logic signed [12:0] narrow_x;
  logic signed [9:0]  step_4;
  logic signed [9:0]  step_3;
  logic signed [8:0]  step_12;
  logic signed [6:0]  f1;
  logic signed [6:0]  f2;
  logic signed [6:0]  half_f1;

  always_comb begin
    apply = s2_on && s2_mask_4 && (s2_base_sum <= {2'd0, s2_b})
         && ((s2_length == LENGTH_4) || s2_mask_6)
         && (!s2_length[1] || s2_mask_8);
    flat       = (s2_length == LENGTH_6) ? s2_flat_6 : s2_flat_8;
    use_narrow = (s2_length == LENGTH_4) || !flat;
    use_14     = (s2_length == LENGTH_14) && flat && s2_flat_14;
    use_8      = ((s2_length == LENGTH_8) || ((s2_length == LENGTH_14) && !s2_flat_14)) && flat;

    // f1 = c(c(x)+4)>>3 equals clip((x+4)>>3, -64, 63); (f1+1)>>1 equals clip((x+12)>>4, -32, 32)
    narrow_x = s2_hev ? s2_narrow_hev : s2_narrow_3b;
    step_4   = 10'((narrow_x + 13'sd4) >>> 3);
    step_3   = 10'((narrow_x + 13'sd3) >>> 3);
    step_12  = 9'((narrow_x + 13'sd12) >>> 4);
    f1       = (step_4 > 10'sd63) ? 7'sd63 : ((step_4 < -10'sd64) ? -7'sd64 : step_4[6:0]);
    f2       = (step_3 > 10'sd63) ? 7'sd63 : ((step_3 < -10'sd64) ? -7'sd64 : step_3[6:0]);
    half_f1  = (step_12 > 9'sd32) ? 7'sd32 : ((step_12 < -9'sd32) ? -7'sd32 : step_12[6:0]);
  end

  logic                 s3_valid;
  logic [TAG_WIDTH-1:0] s3_tag;
  logic                 s3_apply;
  logic                 s3_hev;
  logic                 s3_narrow;
  logic                 s3_use_14;
  logic                 s3_use_8;
  logic signed [6:0]    s3_f1;
  logic signed [6:0]    s3_f2;
  logic signed [6:0]    s3_half_f1;
  logic [9:0]           s3_p1;
  logic [9:0]           s3_p0;
  logic [9:0]           s3_q0;
  logic [9:0]           s3_q1;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_apply <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
      s3_apply <= apply;
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      s3_tag <= s2_tag;
  end

  always_ff @(posedge clk) begin
    if (advance && s2_on) begin
      s3_hev     <= s2_hev;
      s3_narrow  <= use_narrow;
      s3_use_14  <= use_14;
      s3_use_8   <= use_8;
      s3_f1      <= f1;
      s3_f2      <= f2;
      s3_half_f1 <= half_f1;
      s3_p1      <= s2_p1;
      s3_p0      <= s2_p0;
      s3_q0      <= s2_q0;
      s3_q1      <= s2_q1;
    end
  end

  //--------------------------------------------------------------------------
  // Stage 4: narrow-filter outputs, output select
  //--------------------------------------------------------------------------

  logic [9:0] narrow_p0;
  logic [9:0] narrow_p1;
  logic [9:0] narrow_q0;
  logic [9:0] narrow_q1;
  logic [9:0] select_p [6];
  logic [9:0] select_q [6];
  logic [5:0] write_p;
  logic [5:0] write_q;

  always_comb begin
    narrow_q0 = clip_pixel($signed({2'd0, s3_q0}) - 12'(s3_f1));
    narrow_p0 = clip_pixel($signed({2'd0, s3_p0}) + 12'(s3_f2));
    narrow_q1 = clip_pixel($signed({2'd0, s3_q1}) - 12'(s3_half_f1));
    narrow_p1 = clip_pixel($signed({2'd0, s3_p1}) + 12'(s3_half_f1));

    for (int i = 0; i < 6; i++) begin
      if (s3_use_14) begin
        select_p[i] = s3_wide_14_p[10*i +: 10];
        select_q[i] = s3_wide_14_q[10*i +: 10];
      end else if (s3_use_8 && (i < 3)) begin
        select_p[i] = s3_wide_8_p[10*(i % 3) +: 10];
        select_q[i] = s3_wide_8_q[10*(i % 3) +: 10];
      end else begin
        select_p[i] = s3_wide_6_p[10*(i % 2) +: 10];
        select_q[i] = s3_wide_6_q[10*(i % 2) +: 10];
      end
    end
    if (s3_narrow) begin
      select_p[0] = narrow_p0;
      select_p[1] = narrow_p1;
      select_q[0] = narrow_q0;
      select_q[1] = narrow_q1;
    end

    if (s3_narrow)
      write_p = {4'd0, !s3_hev, 1'b1};
    else if (s3_use_14)
      write_p = 6'b111111;
    else if (s3_use_8)
      write_p = 6'b000111;
    else
      write_p = 6'b000011;
    write_p = s3_apply ? write_p : 6'd0;
    write_q = write_p;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      out_p_write <= '0;
      out_q_write <= '0;
    end else if (advance) begin
      out_valid   <= s3_valid;
      out_p_write <= write_p;
      out_q_write <= write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      out_tag <= s3_tag;
  end

  always_ff @(posedge clk) begin
    if (advance && s3_apply)
      for (int i = 0; i < 6; i++) begin
        out_p[10*i +: 10] <= select_p[i];
        out_q[10*i +: 10] <= select_q[i];
      end
  end

  //--------------------------------------------------------------------------
  // Wide filters (lengths 6, 8 and 14)
  //--------------------------------------------------------------------------

  if (WIDE) begin : g_wide

    // Stage 1: pair sums g[i] = x[i] + x[i+1], masks against L and flatness
    logic [10:0] pair [13];

    always_comb
      for (int i = 0; i < 13; i++)
        pair[i] = {1'b0, x[i]} + {1'b0, x[i + 1]};

    logic [10:0] s1_pair [13];
    logic [9:0]  s1_x [14];
    logic [9:0]  s1_p2_p1;
    logic [9:0]  s1_q2_q1;
    logic [9:0]  s1_p3_p2;
    logic [9:0]  s1_q3_q2;
    logic        s1_flat_6;
    logic        s1_flat_8;
    logic        s1_flat_14;

    always_ff @(posedge clk) begin
      if (advance && in_valid && in_on) begin
        for (int i = 0; i < 13; i++)
          s1_pair[i] <= pair[i];
        for (int i = 0; i < 14; i++)
          s1_x[i] <= x[i];
        s1_p2_p1   <= distance(x[4], x[5]);
        s1_q2_q1   <= distance(x[9], x[8]);
        s1_p3_p2   <= distance(x[3], x[4]);
        s1_q3_q2   <= distance(x[10], x[9]);
        s1_flat_6  <= near(x[5], x[6]) && near(x[8], x[7]) && near(x[4], x[6]) && near(x[9], x[7]);
        s1_flat_8  <= near(x[3], x[6]) && near(x[10], x[7]);
        s1_flat_14 <= near(x[2], x[6]) && near(x[11], x[7]) && near(x[1], x[6]) && near(x[12], x[7])
                   && near(x[0], x[6]) && near(x[13], x[7]);
      end
    end

    // Stage 2: quad sums quad(i) over x[i..i+3] (clamped at both ends), and
    // the 14-tap remainder, 8-tap and 6-tap sums with their rounding added
    logic [11:0] quad [-2:12];
    logic [12:0] rest [1:12];
    logic [12:0] sum_8 [4:9];
    logic [12:0] sum_6 [5:8];

    always_comb begin
      quad[-2] = {s1_x[0], 1'b0} + {1'b0, s1_pair[0]};
      quad[-1] = {s1_x[0], 1'b0} + {1'b0, s1_pair[1]};
      for (int i = 0; i <= 10; i++)
        quad[i] = {1'b0, s1_pair[i]} + {1'b0, s1_pair[i + 2]};
      quad[11] = {1'b0, s1_pair[11]} + {s1_x[13], 1'b0};
      quad[12] = {1'b0, s1_pair[12]} + {s1_x[13], 1'b0};

      for (int c = 1; c <= 12; c++)
        rest[c] = {3'd0, s1_x[(c + 6 > 13) ? 13 : c + 6]} + {2'd0, s1_pair[c - 1]}
                + {3'd0, s1_x[c + 1]} + 13'd8;

      sum_8[4] = {1'b0, s1_pair[3], 1'b0} + {2'd0, s1_pair[6]} + {3'd0, s1_x[3]} + {3'd0, s1_x[5]} + 13'd4;
      sum_8[5] = {2'd0, s1_pair[4]} + {2'd0, s1_pair[5]} + {2'd0, s1_pair[7]} + {2'd0, s1_x[3], 1'b0} + 13'd4;
      sum_8[6] = {2'd0, s1_pair[3]} + {2'd0, s1_pair[5]} + {2'd0, s1_pair[6]} + {2'd0, s1_pair[8]} + 13'd4;
      sum_8[7] = {2'd0, s1_pair[4]} + {2'd0, s1_pair[6]} + {2'd0, s1_pair[7]} + {2'd0, s1_pair[9]} + 13'd4;
      sum_8[8] = {2'd0, s1_pair[5]} + {2'd0, s1_pair[7]} + {2'd0, s1_pair[8]} + {2'd0, s1_x[10], 1'b0} + 13'd4;
      sum_8[9] = {1'b0, s1_pair[9], 1'b0} + {2'd0, s1_pair[6]} + {3'd0, s1_x[8]} + {3'd0, s1_x[10]} + 13'd4;

      sum_6[5] = {1'b0, s1_pair[4], 1'b0} + {2'd0, s1_pair[6]} + {3'd0, s1_x[4]} + {3'd0, s1_x[6]} + 13'd4;
      sum_6[6] = {2'd0, s1_pair[4]} + {2'd0, s1_pair[5]} + {2'd0, s1_pair[6]} + {2'd0, s1_pair[7]} + 13'd4;
      sum_6[7] = {2'd0, s1_pair[5]} + {2'd0, s1_pair[6]} + {2'd0, s1_pair[7]} + {2'd0, s1_pair[8]} + 13'd4;
      sum_6[8] = {1'b0, s1_pair[8], 1'b0} + {2'd0, s1_pair[6]} + {3'd0, s1_x[7]} + {3'd0, s1_x[9]} + 13'd4;
    end

    logic [11:0] s2_quad [-2:12];
    logic [9:0]  s2_x0;
    logic [9:0]  s2_x13;
    logic [12:0] s2_rest [1:12];
    logic [9:0]  s2_wide_8 [4:9];
    logic [9:0]  s2_wide_6 [5:8];

    always_ff @(posedge clk) begin
      if (advance && s1_on) begin
        for (int i = -2; i <= 12; i++)
          s2_quad[i] <= quad[i];
        for (int c = 1; c <= 12; c++)
          s2_rest[c] <= rest[c];
        for (int c = 4; c <= 9; c++)
          s2_wide_8[c] <= sum_8[c][12:3];
        for (int c = 5; c <= 8; c++)
          s2_wide_6[c] <= sum_6[c][12:3];
        s2_x0      <= s1_x[0];
        s2_x13     <= s1_x[13];
        s2_mask_6  <= (s1_p2_p1 <= {2'd0, s1_l}) && (s1_q2_q1 <= {2'd0, s1_l});
        s2_mask_8  <= (s1_p3_p2 <= {2'd0, s1_l}) && (s1_q3_q2 <= {2'd0, s1_l});
        s2_flat_6  <= s1_flat_6;
        s2_flat_8  <= s1_flat_6 && s1_flat_8;
        s2_flat_14 <= s1_flat_14;
      end
    end

    // Stage 3: 14-tap sums, quad(c-6) + quad(c-2) + quad(c+2) + rest(c)
    logic [11:0] quad_all [-5:14];
    logic [13:0] sum_14 [1:12];

    always_comb begin
      for (int i = -5; i <= -3; i++)
        quad_all[i] = {s2_x0, 2'b00};
      for (int i = -2; i <= 12; i++)
        quad_all[i] = s2_quad[i];
      for (int i = 13; i <= 14; i++)
        quad_all[i] = {s2_x13, 2'b00};
      for (int c = 1; c <= 12; c++)
        sum_14[c] = {2'd0, quad_all[c - 6]} + {2'd0, quad_all[c - 2]} + {2'd0, quad_all[c + 2]}
                  + {1'b0, s2_rest[c]};
    end

    always_ff @(posedge clk) begin
      if (advance && s2_on)
        for (int i = 0; i < 6; i++) begin
          s3_wide_14_p[10*i +: 10] <= sum_14[6 - i][13:4];
          s3_wide_14_q[10*i +: 10] <= sum_14[7 + i][13:4];
          if (i < 3) begin
            s3_wide_8_p[10*i +: 10] <= s2_wide_8[6 - i];
            s3_wide_8_q[10*i +: 10] <= s2_wide_8[7 + i];
          end
          if (i < 2) begin
            s3_wide_6_p[10*i +: 10] <= s2_wide_6[6 - i];
            s3_wide_6_q[10*i +: 10] <= s2_wide_6[7 + i];
          end
        end
    end

  end else begin : g_narrow

    assign s2_mask_6    = 1'b1;
    assign s2_mask_8    = 1'b1;
    assign s2_flat_6    = 1'b0;
    assign s2_flat_8    = 1'b0;
    assign s2_flat_14   = 1'b0;
    assign s3_wide_14_p = '0;
    assign s3_wide_14_q = '0;
    assign s3_wide_8_p  = '0;
    assign s3_wide_8_q  = '0;
    assign s3_wide_6_p  = '0;
    assign s3_wide_6_q  = '0;

  end

endmodule
