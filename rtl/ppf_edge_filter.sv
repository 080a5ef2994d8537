// Deblocking edge filter

module ppf_edge_filter #(
  parameter bit WIDE      = 1'b1,
  parameter bit CARRY     = 1'b1,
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

  // The line's p0 and q0 again two advances later, and p0, p1, q0, q1 three
  // advances later, from a caller that keeps the line itself (CARRY = 0)
  input  logic [19:0]          near_2,
  input  logic [39:0]          near_3,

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
  localparam logic [1:0] LENGTH_14 = 2'd3;

  // Filter kinds after the flatness decision
  localparam logic [1:0] KIND_NARROW = 2'd0;
  localparam logic [1:0] KIND_6      = 2'd1;
  localparam logic [1:0] KIND_8      = 2'd2;
  localparam logic [1:0] KIND_14     = 2'd3;

  localparam int SLOTS = 6;

  function automatic logic [10:0] difference(input logic [9:0] a, input logic [9:0] b);
    return {1'b0, a} - {1'b0, b};
  endfunction

  // True when |d| <= 4 * bound. The magnitude is taken in ones' complement,
  // which is |d| - 1 for a negative d, and the compare allows for it.
  function automatic logic bounded(input logic [10:0] d, input logic [5:0] bound);
    logic [9:0] magnitude;
    magnitude = d[9:0] ^ {10{d[10]}};
    return (magnitude[9:2] < {2'd0, bound})
        || ((magnitude[9:2] == {2'd0, bound}) && !d[10] && (magnitude[1:0] == 2'd0));
  endfunction

  function automatic logic [9:0] clip_pixel(input logic signed [11:0] v);
    if (v < 0)
      return 10'd0;
    else if (v > 12'sd1023)
      return 10'd1023;
    else
      return v[9:0];
  endfunction

  // Unpack the line: p[0] and q[0] are nearest the edge
  logic [9:0] p [7];
  logic [9:0] q [7];

  always_comb
    for (int i = 0; i < 7; i++) begin
      p[i] = in_p[10*i +: 10];
      q[i] = in_q[10*i +: 10];
    end

  //--------------------------------------------------------------------------
  // Stage 1: thresholds, differences, masks and flatness
  //--------------------------------------------------------------------------

  logic [1:0]  shift;
  logic [5:0]  scaled;
  logic [5:0]  ceiling;
  logic [5:0]  limit;
  logic [7:0]  blimit;
  logic [10:0] diff_p1;
  logic [10:0] diff_q1;
  logic [10:0] diff_a;
  logic [10:0] diff_b;
  logic        hev;
  logic        mask_4;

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

    diff_p1 = difference(p[1], p[0]);
    diff_q1 = difference(q[1], q[0]);
    diff_a  = difference(p[0], q[0]);
    diff_b  = difference(p[1], q[1]);
    hev     = !bounded(diff_p1, {4'd0, in_level[5:4]}) || !bounded(diff_q1, {4'd0, in_level[5:4]});
    mask_4  = bounded(diff_p1, limit) && bounded(diff_q1, limit);
  end

  // Wide-filter masks, tied off in the narrow-only build
  logic       wide_mask;
  logic [1:0] kind;

  logic                 s1_valid;
  logic                 s1_on;
  logic [TAG_WIDTH-1:0] s1_tag;
  logic                 s1_mask;
  logic                 s1_hev;
  logic [1:0]           s1_kind;
  logic [7:0]           s1_blimit;
  logic [10:0]          s1_diff_a;
  logic [10:0]          s1_diff_b;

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
    if (advance)
      s1_tag <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid && in_on) begin
      s1_mask    <= mask_4 && wide_mask;
      s1_hev     <= hev;
      s1_kind    <= kind;
      s1_blimit  <= blimit;
      s1_diff_a  <= diff_a;
      s1_diff_b  <= diff_b;
    end
  end

  //--------------------------------------------------------------------------
  // Stage 2: filter decision, narrow-filter sum
  //--------------------------------------------------------------------------

  // 2|a| + (|b| >> 1) <= B with a = p0 - q0, b = p1 - q1, taking the
  // magnitudes in ones' complement and moving the corrections to the bound.
  // The test is the sign of the sum minus the bound minus one.
  logic [9:0]         magnitude_a;
  logic [9:0]         magnitude_b;
  logic [12:0]        base_sum;
  logic [9:0]         base_bound;
  logic               apply;
  logic signed [9:0]  narrow_select;
  logic signed [12:0] narrow_sum;

  always_comb begin
    magnitude_a = s1_diff_a[9:0] ^ {10{s1_diff_a[10]}};
    magnitude_b = s1_diff_b[9:0] ^ {10{s1_diff_b[10]}};
    base_bound  = {s1_blimit - {7'd0, s1_diff_a[10]}, s1_diff_a[10], 1'b0};
    base_sum    = {2'd0, magnitude_a, s1_diff_b[10] && magnitude_b[0]} + {4'd0, magnitude_b[9:1]}
                + ~{3'd0, base_bound};
    apply       = s1_on && s1_mask && ($signed(base_sum) < 0);

    // f = c(p1 - q1) when hev, plus 3 (q0 - p0), biased by 4 for the rounding of f1
    if (!s1_hev)
      narrow_select = '0;
    else if ($signed(s1_diff_b) > 11'sd511)
      narrow_select = 10'sd511;
    else if ($signed(s1_diff_b) < -11'sd512)
      narrow_select = -10'sd512;
    else
      narrow_select = s1_diff_b[9:0];
    narrow_sum = 13'(narrow_select) - 13'($signed(s1_diff_a)) - (13'($signed(s1_diff_a)) <<< 1) + 13'sd4;
  end

  logic                 s2_valid;
  logic [TAG_WIDTH-1:0] s2_tag;
  logic                 s2_apply;
  logic                 s2_on;
  logic                 s2_hev;
  logic [1:0]           s2_kind;
  logic signed [12:0]   s2_narrow_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_on    <= 1'b0;
      s2_apply <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s2_on    <= s1_on;
      s2_apply <= apply;
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      s2_tag <= s1_tag;
  end

  always_ff @(posedge clk) begin
    if (advance && s1_on) begin
      s2_hev        <= s1_hev;
      s2_kind       <= s1_kind;
      s2_narrow_sum <= narrow_sum;
    end
  end

  // Near samples for the later stages: carried here, or supplied again
  logic [9:0] base_p0;
  logic [9:0] base_q0;
  logic [9:0] line_p1;
  logic [9:0] line_p0;
  logic [9:0] line_q0;
  logic [9:0] line_q1;

  if (CARRY) begin : g_carry

    logic [39:0] near_stage [1:3];

    always_ff @(posedge clk) begin
      if (advance && in_valid && in_on)
        near_stage[1] <= {q[1], q[0], p[1], p[0]};
      if (advance && s1_on)
        near_stage[2] <= near_stage[1];
      if (advance && s2_on)
        near_stage[3] <= near_stage[2];
    end

    assign base_p0 = near_stage[2][9:0];
    assign base_q0 = near_stage[2][29:20];
    assign line_p0 = near_stage[3][9:0];
    assign line_p1 = near_stage[3][19:10];
    assign line_q0 = near_stage[3][29:20];
    assign line_q1 = near_stage[3][39:30];

  end else begin : g_late

    assign base_p0 = near_2[9:0];
    assign base_q0 = near_2[19:10];
    assign line_p0 = near_3[9:0];
    assign line_p1 = near_3[19:10];
    assign line_q0 = near_3[29:20];
    assign line_q1 = near_3[39:30];

  end

  //--------------------------------------------------------------------------
  // Stage 3: narrow-filter steps
  //--------------------------------------------------------------------------

  // f1 = c(c(x)+4)>>3 equals clip((x+4)>>3, -64, 63), f2 the same with 3,
  // and (f1+1)>>1 equals clip((x+12)>>4, -32, 32); the sum holds x+4
  logic signed [9:0] step_1;
  logic signed [9:0] step_2;
  logic signed [8:0] step_half;
  logic signed [6:0] f1;
  logic signed [6:0] f2;
  logic signed [6:0] half_f1;

  always_comb begin
    step_1    = 10'(s2_narrow_sum >>> 3);
    step_2    = 10'((s2_narrow_sum - 13'sd1) >>> 3);
    step_half = 9'((s2_narrow_sum + 13'sd8) >>> 4);
    f1        = (step_1 > 10'sd63) ? 7'sd63 : ((step_1 < -10'sd64) ? -7'sd64 : step_1[6:0]);
    f2        = (step_2 > 10'sd63) ? 7'sd63 : ((step_2 < -10'sd64) ? -7'sd64 : step_2[6:0]);
    half_f1   = (step_half > 9'sd32) ? 7'sd32 : ((step_half < -9'sd32) ? -7'sd32 : step_half[6:0]);
  end

  logic                 s3_valid;
  logic [TAG_WIDTH-1:0] s3_tag;
  logic                 s3_apply;
  logic                 s3_hev;
  logic [1:0]           s3_kind;
  logic signed [6:0]    s3_f1;
  logic signed [6:0]    s3_f2;
  logic signed [6:0]    s3_half_f1;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_apply <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
      s3_apply <= s2_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      s3_tag <= s2_tag;
  end

  always_ff @(posedge clk) begin
    if (advance && s2_on) begin
      s3_hev     <= s2_hev;
      s3_kind    <= s2_kind;
      s3_f1      <= f1;
      s3_f2      <= f2;
      s3_half_f1 <= half_f1;
    end
  end

  //--------------------------------------------------------------------------
  // Stage 4: narrow-filter outputs, wide-filter sums, output select
  //--------------------------------------------------------------------------

  logic [9:0] wide_p [SLOTS];
  logic [9:0] wide_q [SLOTS];
  logic [9:0] select_p [SLOTS];
  logic [9:0] select_q [SLOTS];
  logic [5:0] write_p;

  always_comb begin
    select_p = wide_p;
    select_q = wide_q;
    if (s3_kind == KIND_NARROW) begin
      select_q[0] = clip_pixel($signed({2'd0, line_q0}) - 12'(s3_f1));
      select_p[0] = clip_pixel($signed({2'd0, line_p0}) + 12'(s3_f2));
      select_q[1] = clip_pixel($signed({2'd0, line_q1}) - 12'(s3_half_f1));
      select_p[1] = clip_pixel($signed({2'd0, line_p1}) + 12'(s3_half_f1));
    end

    case (s3_kind)
      KIND_NARROW: write_p = {4'd0, !s3_hev, 1'b1};
      KIND_6:      write_p = 6'b000011;
      KIND_8:      write_p = 6'b000111;
      default:     write_p = 6'b111111;
    endcase
    write_p = s3_apply ? write_p : 6'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      out_p_write <= '0;
      out_q_write <= '0;
    end else if (advance) begin
      out_valid   <= s3_valid;
      out_p_write <= write_p;
      out_q_write <= write_p;
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      out_tag <= s3_tag;
  end

  always_ff @(posedge clk) begin
    if (advance && s3_apply)
      for (int i = 0; i < SLOTS; i++) begin
        out_p[10*i +: 10] <= select_p[i];
        out_q[10*i +: 10] <= select_q[i];
      end
  end

  //--------------------------------------------------------------------------
  // Wide filters (lengths 6, 8 and 14)
  //--------------------------------------------------------------------------

  // A wide filter is used only on a flat line, where every tap lies within 4
  // of p0 (p side) or q0 (q side). Output k of a side is then
  //   (16 x0 + m (x1 - x0) + D + 8) >> 4
  // with x0 the side's own p0 or q0, x1 the other one, m the other side's
  // total weight and D the weighted sum of the taps' 4-bit deltas from their
  // x0. The 8- and 6-tap filters take the same form with doubled weights.
  // D runs over the outputs as a sum with small steps, as in the AV1
  // reference code, and only its carry into bit 4 reaches the final add.
  if (WIDE) begin : g_wide

    // Stage 1: deltas from p0 and q0, the other masks, flatness, kind
    logic [10:0] diff_p [1:SLOTS];
    logic [10:0] diff_q [1:SLOTS];
    logic [10:0] diff_p21;
    logic [10:0] diff_q21;
    logic [10:0] diff_p32;
    logic [10:0] diff_q32;
    logic        mask_6;
    logic        mask_8;
    logic        flat_6;
    logic        flat_8;
    logic        flat_14;
    logic        flat;
    logic [3:0]  delta_p [1:SLOTS];
    logic [3:0]  delta_q [1:SLOTS];

    always_comb begin
      for (int k = 1; k <= SLOTS; k++) begin
        diff_p[k]  = difference(p[k], p[0]);
        diff_q[k]  = difference(q[k], q[0]);
        delta_p[k] = diff_p[k][3:0];
        delta_q[k] = diff_q[k][3:0];
      end
      diff_p21 = difference(p[2], p[1]);
      diff_q21 = difference(q[2], q[1]);
      diff_p32 = difference(p[3], p[2]);
      diff_q32 = difference(q[3], q[2]);
      mask_6   = bounded(diff_p21, limit) && bounded(diff_q21, limit);
      mask_8   = bounded(diff_p32, limit) && bounded(diff_q32, limit);
      flat_6   = bounded(diff_p[1], 6'd1) && bounded(diff_q[1], 6'd1)
              && bounded(diff_p[2], 6'd1) && bounded(diff_q[2], 6'd1);
      flat_8   = flat_6 && bounded(diff_p[3], 6'd1) && bounded(diff_q[3], 6'd1);
      flat_14  = bounded(diff_p[4], 6'd1) && bounded(diff_q[4], 6'd1)
              && bounded(diff_p[5], 6'd1) && bounded(diff_q[5], 6'd1)
              && bounded(diff_p[6], 6'd1) && bounded(diff_q[6], 6'd1);

      wide_mask = (in_length == LENGTH_4) || (mask_6 && ((in_length == LENGTH_6) || mask_8));
      flat      = (in_length == LENGTH_6) ? flat_6 : flat_8;
      if ((in_length == LENGTH_4) || !flat)
        kind = KIND_NARROW;
      else if (in_length == LENGTH_6)
        kind = KIND_6;
      else if ((in_length == LENGTH_14) && flat_14)
        kind = KIND_14;
      else
        kind = KIND_8;
    end

    logic [3:0] s1_delta_p [1:SLOTS];
    logic [3:0] s1_delta_q [1:SLOTS];

    always_ff @(posedge clk) begin
      if (advance && in_valid && in_on) begin
        s1_delta_p <= delta_p;
        s1_delta_q <= delta_q;
      end
    end

    // Stage 2: D of output 0 and its steps to the next outputs, each side,
    // each written as one sum of deltas
    logic signed [7:0] n [1:SLOTS];
    logic signed [7:0] f [1:SLOTS];
    logic signed [7:0] start_p;
    logic signed [7:0] start_q;
    logic signed [6:0] step_p [SLOTS-1];
    logic signed [6:0] step_q [SLOTS-1];

    always_comb begin
      for (int k = 1; k <= SLOTS; k++) begin
        n[k] = 8'($signed(s1_delta_p[k]));
        f[k] = 8'($signed(s1_delta_q[k]));
      end

      step_p[2] = 7'(n[4] + n[6] - n[1] - f[3]);
      step_p[3] = 7'(n[5] + n[6] - n[2] - f[2]);
      step_p[4] = 7'((n[6] <<< 1) - n[3] - f[1]);
      step_q[2] = 7'(f[4] + f[6] - f[1] - n[3]);
      step_q[3] = 7'(f[5] + f[6] - f[2] - n[2]);
      step_q[4] = 7'((f[6] <<< 1) - f[3] - n[1]);
      case (s1_kind)
        KIND_14: begin
          start_p   = (n[1] <<< 1) + n[2] + n[3] + n[4] + n[5] + n[6] + f[1] + f[2] + f[3] + f[4] + f[5];
          start_q   = (f[1] <<< 1) + f[2] + f[3] + f[4] + f[5] + f[6] + n[1] + n[2] + n[3] + n[4] + n[5];
          step_p[0] = 7'(n[2] + n[6] - f[5]);
          step_p[1] = 7'(n[3] + n[6] - f[4]);
          step_q[0] = 7'(f[2] + f[6] - n[5]);
          step_q[1] = 7'(f[3] + f[6] - n[4]);
        end
        KIND_8: begin
          start_p   = (n[1] + n[2] + n[3] + f[1] + f[2]) <<< 1;
          start_q   = (f[1] + f[2] + f[3] + n[1] + n[2]) <<< 1;
          step_p[0] = 7'((n[1] + n[3] - f[2]) <<< 1);
          step_p[1] = 7'((n[2] + n[3] - n[1] - f[1]) <<< 1);
          step_q[0] = 7'((f[1] + f[3] - n[2]) <<< 1);
          step_q[1] = 7'((f[2] + f[3] - f[1] - n[1]) <<< 1);
        end
        default: begin
          start_p   = ((n[1] <<< 1) + n[2] + f[1]) <<< 1;
          start_q   = ((f[1] <<< 1) + f[2] + n[1]) <<< 1;
          step_p[0] = 7'(((n[2] <<< 1) - f[1]) <<< 1);
          step_p[1] = '0;
          step_q[0] = 7'(((f[2] <<< 1) - n[1]) <<< 1);
          step_q[1] = '0;
        end
      endcase
    end

    logic [10:0]       s2_diff_a;
    logic signed [7:0] s2_start_p;
    logic signed [7:0] s2_start_q;
    logic signed [6:0] s2_step_p [SLOTS-1];
    logic signed [6:0] s2_step_q [SLOTS-1];

    always_ff @(posedge clk) begin
      if (advance && s1_on) begin
        s2_diff_a  <= s1_diff_a;
        s2_start_p <= start_p;
        s2_start_q <= start_q;
        s2_step_p  <= step_p;
        s2_step_q  <= step_q;
      end
    end

    // Stage 3: D of every output, then c = (D + low bits of the m term +
    // rounding) >> 4, which is all that D adds above the low four bits. The
    // p side subtracts m (p0 - q0) as its complement plus one.
    logic [3:0]        low_1;
    logic [3:0]        low_2;
    logic [3:0]        low_3;
    logic [3:0]        low_4;
    logic [3:0]        low_5;
    logic [3:0]        low_6;
    logic [3:0]        low_7;
    logic [3:0]        low [SLOTS];
    logic signed [7:0] sum_p [SLOTS];
    logic signed [7:0] sum_q [SLOTS];
    logic signed [7:0] total_p [SLOTS];
    logic signed [7:0] total_q [SLOTS];
    logic [8:0]        multiple_3;
    logic [7:0]        multiple_5;
    logic [8:0]        multiple_7;

    always_comb begin
      low_1 = s2_diff_a[3:0];
      low_2 = {s2_diff_a[2:0], 1'b0};
      low_4 = {s2_diff_a[1:0], 2'b00};
      low_3 = low_1 + low_2;
      low_5 = low_1 + low_4;
      low_6 = {low_3[2:0], 1'b0};
      low_7 = {s2_diff_a[0], 3'b000} - low_1;
      low[0] = (s2_kind == KIND_14) ? low_7 : low_6;
      low[1] = (s2_kind == KIND_14) ? low_5 : ((s2_kind == KIND_8) ? low_4 : low_2);
      low[2] = (s2_kind == KIND_14) ? low_4 : low_2;
      low[3] = low_3;
      low[4] = low_2;
      low[5] = low_1;

      sum_p[0] = s2_start_p;
      sum_q[0] = s2_start_q;
      for (int k = 1; k < SLOTS; k++) begin
        sum_p[k] = sum_p[k - 1] + 8'(s2_step_p[k - 1]);
        sum_q[k] = sum_q[k - 1] + 8'(s2_step_q[k - 1]);
      end
      for (int k = 0; k < SLOTS; k++) begin
        total_p[k] = sum_p[k] + {4'd0, ~low[k]} + 8'sd9;
        total_q[k] = sum_q[k] + {4'd0, low[k]} + 8'sd8;
      end

      multiple_3 = 9'(((12'($signed(s2_diff_a)) <<< 1) + 12'($signed(s2_diff_a))) >> 3);
      multiple_5 = 8'(((12'($signed(s2_diff_a)) <<< 2) + 12'($signed(s2_diff_a))) >> 4);
      multiple_7 = 9'(((13'($signed(s2_diff_a)) <<< 3) - 13'($signed(s2_diff_a))) >> 4);
    end

    logic [3:0] s3_carry_p [SLOTS];
    logic [3:0] s3_carry_q [SLOTS];
    logic [8:0] s3_multiple_1;
    logic [8:0] s3_multiple_3;
    logic [7:0] s3_multiple_5;
    logic [8:0] s3_multiple_7;
    logic [9:0] s3_base_p;
    logic [9:0] s3_base_q;

    always_ff @(posedge clk) begin
      if (advance && s2_on) begin
        for (int k = 0; k < SLOTS; k++) begin
          s3_carry_p[k] <= total_p[k][7:4];
          s3_carry_q[k] <= total_q[k][7:4];
        end
        s3_multiple_1 <= s2_diff_a[10:2];
        s3_multiple_3 <= multiple_3;
        s3_multiple_5 <= multiple_5;
        s3_multiple_7 <= multiple_7;
        s3_base_p     <= base_p0 - 10'd264;
        s3_base_q     <= base_q0 - 10'd264;
      end
    end

    // Stage 4: add x0 and the high bits of m (x1 - x0) to c. A wide filter
    // sees only flat lines, where |p1 - q1| >= |p0 - q0| - 8, so the base mask
    // (B at most 772) bounds |p0 - q0| by 310 for every length. The high bits
    // then lie within -136 and 135 and take 9 bits. They are taken plus 256,
    // c plus 8 and the bases minus 264, which saves extending the signs.
    logic [8:0] high_1;
    logic [8:0] high_2;
    logic [8:0] high_3;
    logic [8:0] high_4;
    logic [8:0] high_6;
    logic [8:0] high [SLOTS];

    always_comb begin
      high_1  = {{2{s3_multiple_1[8]}}, s3_multiple_1[8:2]};
      high_2  = {s3_multiple_1[8], s3_multiple_1[8:1]};
      high_4  = s3_multiple_1;
      high_3  = {s3_multiple_3[8], s3_multiple_3[8:1]};
      high_6  = s3_multiple_3;
      high[0] = (s3_kind == KIND_14) ? s3_multiple_7 : high_6;
      high[1] = (s3_kind == KIND_14) ? {s3_multiple_5[7], s3_multiple_5} : ((s3_kind == KIND_8) ? high_4 : high_2);
      high[2] = (s3_kind == KIND_14) ? high_4 : high_2;
      high[3] = high_3;
      high[4] = high_2;
      high[5] = high_1;
      for (int k = 0; k < SLOTS; k++) begin
        wide_p[k] = s3_base_p + {1'd0, high[k][8], ~high[k][7:0]} + {6'd0, !s3_carry_p[k][3], s3_carry_p[k][2:0]};
        wide_q[k] = s3_base_q + {1'd0, !high[k][8], high[k][7:0]} + {6'd0, !s3_carry_q[k][3], s3_carry_q[k][2:0]};
      end
    end

  end else begin : g_narrow

    assign wide_mask = 1'b1;
    assign kind      = KIND_NARROW;

    always_comb begin
      for (int k = 0; k < SLOTS; k++) begin
        wide_p[k] = '0;
        wide_q[k] = '0;
      end
    end

  end

endmodule
