// CDEF direction search

module ppf_cdef_dir (
  input  logic        clk,
  input  logic        rst,
  input  logic [8:0]  cfg_strips,
  input  logic [6:0]  cfg_sbrows,
  input  logic [6:0]  cfg_last_rows,
  input  logic        blk_valid,
  input  logic [39:0] blk_data,
  output logic        dir_valid,
  output logic [7:0]  dir_data
);

  localparam int LANES = 4;
  localparam logic [1:0] SEG_ABOVE = 2'd0;
  localparam logic [1:0] SEG_LUMA = 2'd1;
  localparam logic [1:0] SEG_CHROMA = 2'd2;

  // Local reset and input register
  logic        rst_q;
  logic        beat_valid;
  logic [39:0] beat_data;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= blk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (blk_valid) begin
      beat_data <= blk_data;
    end
  end

  // Frame position
  logic [1:0] seg;
  logic [7:0] count;
  logic [8:0] strip;
  logic [6:0] sbrow;
  logic [6:0] height;
  logic       above;
  logic       flush;

  logic       frame_start;
  logic [6:0] first_height;
  logic [6:0] sbrow_next;
  logic       next_flush;
  logic       next_last;
  logic [6:0] height_next;
  logic [6:0] chroma_last;
  logic       seg_end;
  logic       strip_end;

  assign first_height = (cfg_sbrows == 7'd1) ? cfg_last_rows : 7'd64;
  assign sbrow_next = flush ? 7'd0 : sbrow + 7'd1;
  assign next_flush = (sbrow_next == cfg_sbrows);
  assign next_last = (sbrow_next == cfg_sbrows - 7'd1);
  assign height_next = next_flush ? 7'd0 : (next_last ? cfg_last_rows : 7'd64);
  assign chroma_last = height + (above ? 7'd3 : 7'd127);

  always_comb begin
    case (seg)
      SEG_ABOVE: seg_end = (count[2:0] == 3'd7);
      SEG_LUMA: seg_end = (count[6:1] == height[5:0] - 6'd1) & count[0];
      default: seg_end = (count[6:0] == chroma_last);
    endcase
  end

  assign strip_end = (seg == SEG_CHROMA) & seg_end;

  // The first superblock row's height is reloaded while the unit waits for
  // a frame, since a new configuration can be applied between frames.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      frame_start <= 1'b1;
    end else if (beat_valid) begin
      frame_start <= strip_end & (strip == cfg_strips - 9'd1) & flush;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      seg <= SEG_LUMA;
      count <= 8'd0;
      strip <= 9'd0;
      sbrow <= 7'd0;
      height <= first_height;
      above <= 1'b0;
      flush <= 1'b0;
    end else if (frame_start && !beat_valid) begin
      height <= first_height;
    end else if (beat_valid) begin
      if (!seg_end) begin
        count <= count + 8'd1;
      end else begin
        count <= 8'd0;
        case (seg)
          SEG_ABOVE: seg <= flush ? SEG_CHROMA : SEG_LUMA;
          SEG_LUMA: seg <= SEG_CHROMA;
          default: seg <= above ? SEG_ABOVE : SEG_LUMA;
        endcase
        if (strip_end && strip == cfg_strips - 9'd1) begin
          strip <= 9'd0;
          sbrow <= sbrow_next;
          height <= height_next;
          above <= (sbrow_next != 7'd0);
          flush <= next_flush;
          seg <= (sbrow_next != 7'd0) ? SEG_ABOVE : SEG_LUMA;
        end else if (strip_end) begin
          strip <= strip + 9'd1;
        end
      end
    end
  end

  // Samples of a luma beat
  logic              luma_beat;
  logic [2:0]        row;
  logic              half;
  logic              fresh;
  logic              block_end;
  logic signed [10:0] x [0:LANES-1];
  logic signed [10:0] pair_low;
  logic signed [10:0] pair_high;
  logic signed [10:0] quad;

  assign luma_beat = beat_valid & (seg == SEG_LUMA);
  assign row = count[3:1];
  assign half = count[0];
  assign fresh = (row == 3'd0);
  assign block_end = luma_beat & (count[3:0] == 4'hf);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      x[l] = {{4{~beat_data[10*l+9]}}, beat_data[10*l+8 -: 7]};
    end
  end

  assign pair_low = x[0] + x[1];
  assign pair_high = x[2] + x[3];
  assign quad = pair_low + pair_high;

  // Partial line sums
  // Each direction keeps a window of open lines that moves with the rows, and
  // a register file of the lines already closed. The closed lines of
  // directions 0 to 4 shift with every other entry inverted, as the engine
  // shift registers do.
  logic signed [10:0] d0 [0:7];
  logic signed [10:0] e0 [0:7];
  logic signed [10:0] d4 [0:7];
  logic signed [10:0] e4 [0:7];
  logic signed [10:0] r2;
  logic signed [10:0] e2 [0:7];
  logic signed [10:0] c6 [0:7];
  logic signed [10:0] d1 [0:3];
  logic signed [10:0] e1 [0:7];
  logic signed [10:0] d3 [0:3];
  logic signed [10:0] e3 [0:7];
  logic signed [10:0] d5 [0:7];
  logic signed [10:0] e5 [0:3];
  logic signed [10:0] d7 [0:7];
  logic signed [10:0] e7 [0:3];

  function automatic logic signed [10:0] open_line(input logic signed [10:0] value, input logic clear);
    open_line = clear ? 11'sd0 : value;
  endfunction

  always_ff @(posedge clk) begin
    if (luma_beat) begin
      if (!half) begin
        // Left half: columns 0 to 3
        for (int t = 0; t < 4; t++) begin
          d0[t] <= open_line(d0[t], fresh) + x[t];
          d4[7-t] <= open_line(d4[7-t], fresh) + x[t];
          c6[t] <= open_line(c6[t], fresh) + x[t];
          d5[t] <= open_line(d5[t], fresh) + x[t];
          d7[t] <= open_line(d7[t], fresh) + x[t];
        end
        r2 <= quad;
        d1[0] <= open_line(d1[0], fresh) + pair_low;
        d1[1] <= open_line(d1[1], fresh) + pair_high;
        d3[3] <= open_line(d3[3], fresh) + pair_low;
        d3[2] <= open_line(d3[2], fresh) + pair_high;
      end else begin
        // Right half: columns 4 to 7, then close the finished lines
        for (int t = 0; t < 3; t++) begin
          d0[t] <= d0[t+1];
          d4[t] <= open_line(d4[t+1], fresh) + x[2-t];
        end
        for (int t = 3; t < 7; t++) begin
          d0[t] <= open_line(d0[t+1], fresh) + x[t-3];
          d4[t] <= d4[t+1];
        end
        d0[7] <= 11'sd0;
        d4[7] <= 11'sd0;
        for (int t = 0; t < 7; t++) begin
          e0[t] <= ~e0[t+1];
          e4[t] <= ~e4[t+1];
          e2[t] <= ~e2[t+1];
          e1[t] <= ~e1[t+1];
          e3[t] <= ~e3[t+1];
        end
        e0[7] <= ~d0[0];
        e4[7] <= ~(open_line(d4[0], fresh) + x[3]);
        e2[7] <= ~(r2 + quad);
        for (int t = 0; t < 4; t++) begin
          c6[4+t] <= open_line(c6[4+t], fresh) + x[t];
        end

        d1[0] <= d1[1];
        d1[1] <= open_line(d1[2], fresh) + pair_low;
        d1[2] <= open_line(d1[3], fresh) + pair_high;
        d1[3] <= 11'sd0;
        e1[7] <= ~d1[0];
        d3[0] <= open_line(d3[1], fresh) + pair_low;
        d3[1] <= d3[2];
        d3[2] <= d3[3];
        d3[3] <= 11'sd0;
        e3[7] <= ~(open_line(d3[0], fresh) + pair_high);

        // Directions 5 and 7 close a line every second row
        if (row[0]) begin
          d5[0] <= 11'sd0;
          for (int t = 1; t < 5; t++) begin
            d5[t] <= d5[t-1];
          end
          for (int t = 5; t < 8; t++) begin
            d5[t] <= d5[t-1] + x[t-5];
          end
          for (int t = 0; t < 3; t++) begin
            e5[t] <= e5[t+1];
            e7[t] <= e7[t+1];
          end
          e5[3] <= d5[7] + x[3];
          for (int t = 0; t < 3; t++) begin
            d7[t] <= d7[t+1];
          end
          for (int t = 3; t < 7; t++) begin
            d7[t] <= d7[t+1] + x[t-3];
          end
          d7[7] <= 11'sd0;
          e7[3] <= d7[0];
        end else begin
          for (int t = 0; t < 4; t++) begin
            d5[4+t] <= open_line(d5[4+t], fresh) + x[t];
            d7[4+t] <= open_line(d7[4+t], fresh) + x[t];
          end
        end
      end
    end
  end

  // Cost engine schedule
  // A finished block is copied into one shift register per squarer, ordered
  // so that the two lines squared together in a cycle share their weight.
  // Odd entries hold their line inverted, so that a shift needs no inverter
  // behind the library's inverting flip-flops.
  logic       load;
  logic [3:0] issue;
  logic       issue_valid;
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      load <= 1'b0;
      issue <= 4'd0;
    end else begin
      load <= block_end;
      if (load) begin
        issue <= 4'd8;
      end else if (issue != 4'd0) begin
        issue <= issue - 4'd1;
      end
    end
  end

  assign issue_valid = (issue != 4'd0);
  assign step = 3'd0 - issue[2:0];

  logic signed [10:0] lane_a [0:7][0:7];
  logic signed [10:0] lane_b [0:7][0:7];
  logic signed [10:0] load_a [0:7][0:7];
  logic signed [10:0] load_b [0:7][0:7];

  // Undo the inversion of the odd closed lines
  logic signed [10:0] e0_true [0:7];
  logic signed [10:0] e4_true [0:7];
  logic signed [10:0] e2_true [0:7];
  logic signed [10:0] e1_true [0:7];
  logic signed [10:0] e3_true [0:7];

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      e0_true[t] = (t % 2 == 1) ? ~e0[t] : e0[t];
      e4_true[t] = (t % 2 == 1) ? ~e4[t] : e4[t];
      e2_true[t] = (t % 2 == 1) ? ~e2[t] : e2[t];
      e1_true[t] = (t % 2 == 1) ? ~e1[t] : e1[t];
      e3_true[t] = (t % 2 == 1) ? ~e3[t] : e3[t];
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      load_a[0][t] = e0_true[t];
      load_a[4][t] = e4_true[t];
      load_a[2][t] = e2_true[t];
      load_a[6][t] = c6[t];
      load_b[2][t] = 11'sd0;
      load_b[6][t] = 11'sd0;
    end
    for (int t = 0; t < 7; t++) begin
      load_b[0][t] = d0[6-t];
      load_b[4][t] = d4[6-t];
    end
    load_b[0][7] = 11'sd0;
    load_b[4][7] = 11'sd0;

    load_a[1][0] = e1_true[0];
    load_a[1][1] = e1_true[1];
    load_a[1][2] = e1_true[2];
    load_a[1][3] = e1_true[3];
    load_a[1][4] = e1_true[5];
    load_a[1][5] = e1_true[7];
    load_b[1][0] = d1[2];
    load_b[1][1] = d1[1];
    load_b[1][2] = d1[0];
    load_b[1][3] = e1_true[4];
    load_b[1][4] = e1_true[6];
    load_b[1][5] = 11'sd0;

    load_a[3][0] = e3_true[0];
    load_a[3][1] = e3_true[1];
    load_a[3][2] = e3_true[2];
    load_a[3][3] = e3_true[3];
    load_a[3][4] = e3_true[5];
    load_a[3][5] = e3_true[7];
    load_b[3][0] = d3[2];
    load_b[3][1] = d3[1];
    load_b[3][2] = d3[0];
    load_b[3][3] = e3_true[4];
    load_b[3][4] = e3_true[6];
    load_b[3][5] = 11'sd0;

    load_a[5][0] = d5[1];
    load_a[5][1] = d5[2];
    load_a[5][2] = d5[3];
    load_a[5][3] = d5[4];
    load_a[5][4] = d5[6];
    load_a[5][5] = e5[3];
    load_b[5][0] = e5[0];
    load_b[5][1] = e5[1];
    load_b[5][2] = e5[2];
    load_b[5][3] = d5[5];
    load_b[5][4] = d5[7];
    load_b[5][5] = 11'sd0;

    load_a[7][0] = e7[0];
    load_a[7][1] = e7[1];
    load_a[7][2] = e7[2];
    load_a[7][3] = e7[3];
    load_a[7][4] = d7[1];
    load_a[7][5] = d7[3];
    load_b[7][0] = d7[6];
    load_b[7][1] = d7[5];
    load_b[7][2] = d7[4];
    load_b[7][3] = d7[0];
    load_b[7][4] = d7[2];
    load_b[7][5] = 11'sd0;

    for (int d = 1; d < 8; d += 2) begin
      for (int t = 6; t < 8; t++) begin
        load_a[d][t] = 11'sd0;
        load_b[d][t] = 11'sd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int d = 0; d < 8; d++) begin
        for (int t = 0; t < 8; t++) begin
          lane_a[d][t] <= (t % 2 == 1) ? ~load_a[d][t] : load_a[d][t];
          lane_b[d][t] <= (t % 2 == 1) ? ~load_b[d][t] : load_b[d][t];
        end
      end
    end else if (issue_valid) begin
      for (int d = 0; d < 8; d++) begin
        for (int t = 0; t < 7; t++) begin
          lane_a[d][t] <= ~lane_a[d][t+1];
          lane_b[d][t] <= ~lane_b[d][t+1];
        end
        lane_a[d][7] <= ~11'sd0;
        lane_b[d][7] <= ~11'sd0;
      end
    end
  end

  // Weight of each step as (105, 35, 21 or 15) << shift
  // Codes: 0 is 105, 1 is 35, 2 is 21, 3 is 15.
  function automatic logic [3:0] weight_code(input int d, input logic [2:0] c);
    if (d == 2 || d == 6) begin
      weight_code = {2'd0, 2'd0};
    end else if (d == 0 || d == 4) begin
      case (c)
        3'd0: weight_code = {2'd0, 2'd3};
        3'd1: weight_code = {2'd0, 2'd2};
        3'd2: weight_code = {2'd1, 2'd3};
        3'd3: weight_code = {2'd0, 2'd1};
        3'd4: weight_code = {2'd2, 2'd3};
        3'd5: weight_code = {2'd1, 2'd2};
        3'd6: weight_code = {2'd3, 2'd3};
        default: weight_code = {2'd0, 2'd0};
      endcase
    end else begin
      case (c)
        3'd0: weight_code = {2'd0, 2'd2};
        3'd1: weight_code = {2'd0, 2'd1};
        3'd2: weight_code = {2'd1, 2'd2};
        default: weight_code = {2'd0, 2'd0};
      endcase
    end
  endfunction

  // Partial squares
  // A line sum h = 32a + b is squared as 1024a^2 + 64ab + b^2 to keep each
  // multiplier small.
  function automatic logic [10:0] square_high(input logic signed [5:0] a);
    logic signed [11:0] wide;
    wide = 12'(a);
    square_high = 11'(wide * wide);
  endfunction

  function automatic logic signed [11:0] square_mid(input logic signed [5:0] a, input logic [4:0] b);
    logic signed [12:0] wide_a;
    logic signed [12:0] wide_b;
    wide_a = 13'(a);
    wide_b = $signed({8'd0, b});
    square_mid = 12'(wide_a * wide_b);
  endfunction

  function automatic logic [9:0] square_low(input logic [4:0] b);
    square_low = b * b;
  endfunction

  function automatic logic [20:0] square_join(input logic [10:0] high, input logic signed [11:0] mid,
                                              input logic [9:0] low);
    logic [20:0] total;
    total = {high, 10'd0} + {{3{mid[11]}}, mid, 6'd0} + {11'd0, low};
    square_join = total;
  endfunction

  logic [3:0] valid_pipe;
  logic [2:0] step_pipe [0:3];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      valid_pipe <= 4'd0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], issue_valid};
    end
    step_pipe[0] <= step;
    for (int i = 1; i < 4; i++) begin
      step_pipe[i] <= step_pipe[i-1];
    end
  end

  logic [10:0]        high_a [0:7];
  logic signed [11:0] mid_a [0:7];
  logic [9:0]         low_a [0:7];
  logic [10:0]        high_b [0:7];
  logic signed [11:0] mid_b [0:7];
  logic [9:0]         low_b [0:7];
  logic [20:0]        square_a [0:7];
  logic [20:0]        square_b [0:7];
  logic [24:0]        square_sum [0:7];
  logic [1:0]         weight_odd [0:7];
  logic [29:0]        product_sum [0:7];
  logic [29:0]        product_carry [0:7];
  logic [29:0]        cost_sum [0:7];
  logic [29:0]        cost_carry [0:7];
  logic [59:0]        product_next [0:7];
  logic [59:0]        cost_next [0:7];

  // Carry-save sum of three vectors
  // Cost arithmetic is modulo 2^30, which holds every cost exactly.
  function automatic logic [59:0] compress(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    logic [29:0] s;
    logic [28:0] k;
    s = a ^ b ^ c;
    k = (a[28:0] & b[28:0]) | (a[28:0] & c[28:0]) | (b[28:0] & c[28:0]);
    compress = {k, 1'b0, s};
  endfunction

  // Odd factor of the weight as up to four shifted copies, and the running
  // cost, both kept in carry-save form
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      logic [29:0] s;
      logic [29:0] op0;
      logic [29:0] op1;
      logic [29:0] op2;
      logic [29:0] op3;
      logic [59:0] first;
      logic [29:0] base_sum;
      logic [29:0] base_carry;
      logic [59:0] partial;

      s = {5'd0, square_sum[d]};
      case (weight_odd[d])
        2'd0: begin
          op0 = s << 6;
          op1 = s << 5;
          op2 = s << 3;
          op3 = s;
        end
        2'd1: begin
          op0 = s << 5;
          op1 = s << 1;
          op2 = s;
          op3 = 30'd0;
        end
        2'd2: begin
          op0 = s << 4;
          op1 = s << 2;
          op2 = s;
          op3 = 30'd0;
        end
        default: begin
          op0 = s << 3;
          op1 = s << 2;
          op2 = s << 1;
          op3 = s;
        end
      endcase
      first = compress(op0, op1, op2);
      product_next[d] = compress(first[29:0], first[59:30], op3);

      base_sum = (step_pipe[3] == 3'd0) ? 30'd0 : cost_sum[d];
      base_carry = (step_pipe[3] == 3'd0) ? 30'd0 : cost_carry[d];
      partial = compress(base_sum, base_carry, product_sum[d]);
      cost_next[d] = compress(partial[29:0], partial[59:30], product_carry[d]);
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      if (issue_valid) begin
        high_a[d] <= square_high(lane_a[d][0][10:5]);
        mid_a[d] <= square_mid(lane_a[d][0][10:5], lane_a[d][0][4:0]);
        low_a[d] <= square_low(lane_a[d][0][4:0]);
        high_b[d] <= square_high(lane_b[d][0][10:5]);
        mid_b[d] <= square_mid(lane_b[d][0][10:5], lane_b[d][0][4:0]);
        low_b[d] <= square_low(lane_b[d][0][4:0]);
      end
      if (valid_pipe[0]) begin
        square_a[d] <= square_join(high_a[d], mid_a[d], low_a[d]);
        square_b[d] <= square_join(high_b[d], mid_b[d], low_b[d]);
      end
      if (valid_pipe[1]) begin
        logic [3:0] code;
        code = weight_code(d, step_pipe[1]);
        square_sum[d] <= 25'({1'b0, square_a[d]} + {1'b0, square_b[d]}) << code[1:0];
        weight_odd[d] <= code[3:2];
      end
      if (valid_pipe[2]) begin
        product_sum[d] <= product_next[d][29:0];
        product_carry[d] <= product_next[d][59:30];
      end
      if (valid_pipe[3]) begin
        cost_sum[d] <= cost_next[d][29:0];
        cost_carry[d] <= cost_next[d][59:30];
      end
    end
  end

  // Largest cost, first index on a tie
  // The orthogonal cost travels with each candidate, so that one
  // subtraction is left once the direction is known.
  logic [5:0]  done_pipe;
  logic [29:0] cost [0:7];
  logic [29:0] best_value_1 [0:3];
  logic [29:0] orthogonal_1 [0:3];
  logic [2:0]  best_index_1 [0:3];
  logic [29:0] best_value_2 [0:1];
  logic [29:0] orthogonal_2 [0:1];
  logic [2:0]  best_index_2 [0:1];
  logic [2:0]  best_index_3;
  logic [29:0] best_value_3;
  logic [29:0] orthogonal_3;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      done_pipe <= 6'd0;
    end else begin
      done_pipe <= {done_pipe[4:0], valid_pipe[3] & (step_pipe[3] == 3'd7)};
    end
  end

  always_ff @(posedge clk) begin
    if (done_pipe[0]) begin
      for (int d = 0; d < 8; d++) begin
        cost[d] <= cost_sum[d] + cost_carry[d];
      end
    end
    if (done_pipe[1]) begin
      for (int p = 0; p < 4; p++) begin
        if (cost[2*p] >= cost[2*p+1]) begin
          best_value_1[p] <= cost[2*p];
          orthogonal_1[p] <= cost[(2*p) ^ 4];
          best_index_1[p] <= 3'(2 * p);
        end else begin
          best_value_1[p] <= cost[2*p+1];
          orthogonal_1[p] <= cost[(2*p+1) ^ 4];
          best_index_1[p] <= 3'(2 * p + 1);
        end
      end
    end
    if (done_pipe[2]) begin
      for (int p = 0; p < 2; p++) begin
        if (best_value_1[2*p] >= best_value_1[2*p+1]) begin
          best_value_2[p] <= best_value_1[2*p];
          orthogonal_2[p] <= orthogonal_1[2*p];
          best_index_2[p] <= best_index_1[2*p];
        end else begin
          best_value_2[p] <= best_value_1[2*p+1];
          orthogonal_2[p] <= orthogonal_1[2*p+1];
          best_index_2[p] <= best_index_1[2*p+1];
        end
      end
    end
    if (done_pipe[3]) begin
      if (best_value_2[0] >= best_value_2[1]) begin
        best_index_3 <= best_index_2[0];
        best_value_3 <= best_value_2[0];
        orthogonal_3 <= orthogonal_2[0];
      end else begin
        best_index_3 <= best_index_2[1];
        best_value_3 <= best_value_2[1];
        orthogonal_3 <= orthogonal_2[1];
      end
    end
  end

  // Variance class and output
  logic [29:0] difference;
  logic [19:0] variance;
  logic [19:0] variance_4;
  logic [2:0]  best_index_4;
  logic [13:0] variance_scaled;
  logic [3:0]  variance_log;

  assign difference = best_value_3 - orthogonal_3;

  always_ff @(posedge clk) begin
    if (done_pipe[4]) begin
      variance_4 <= 20'(difference >> 10);
      best_index_4 <= best_index_3;
    end
  end

  assign variance = variance_4;
  assign variance_scaled = variance[19:6];

  always_comb begin
    variance_log = 4'd0;
    for (int b = 1; b < 13; b++) begin
      if (variance_scaled >= 14'(1 << b)) begin
        variance_log = 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      dir_valid <= 1'b0;
    end else begin
      dir_valid <= done_pipe[5];
    end
  end

  always_ff @(posedge clk) begin
    if (done_pipe[5]) begin
      dir_data <= {variance != 20'd0, variance_log, best_index_4};
    end
  end

  // Latency check
  // Every block's result must follow its last sample within 24 cycles; the
  // count runs from the input register, one cycle after the sample.
  logic [22:0] pending_age;
  logic [7:0]  blocks_due;
  logic [7:0]  blocks_done;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pending_age <= 23'd0;
      blocks_due <= 8'd0;
      blocks_done <= 8'd0;
    end else begin
      pending_age <= {pending_age[21:0], block_end};
      blocks_due <= blocks_due + 8'(pending_age[22]);
      blocks_done <= blocks_done + 8'(dir_valid);
    end
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      assert (8'(blocks_done - blocks_due) < 8'd128)
        else $error("ppf_cdef_dir: block direction later than 24 cycles after its last sample");
    end
  end

endmodule
