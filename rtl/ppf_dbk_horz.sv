// Horizontal-edge deblocking pass

module ppf_dbk_horz (
  input  logic         clk,
  input  logic         rst,

  input  logic [8:0]   cfg_strips,
  input  logic [6:0]   cfg_sbrows,
  input  logic [6:0]   cfg_last_rows,
  input  logic [2:0]   cfg_sharpness,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [39:0]  in_data,

  input  logic         prm_valid,
  output logic         prm_ready,
  input  logic [359:0] prm_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [39:0]  out_data
);

  localparam int LANES       = 4;
  localparam int SAMPLE_BITS = 10;
  localparam int BEAT_BITS   = LANES * SAMPLE_BITS;
  localparam int FIELD_BITS  = 9;
  localparam int WORD_ROW    = 5 * FIELD_BITS;
  localparam int WINDOW      = 37;
  localparam int KEY_DELAY   = 12;

  // Window geometry. An edge is keyed by the first beat of its row y (q0) and
  // triggered KEY_DELAY beats later: a luma edge then has row y+6 at W[0], a
  // chroma edge row y+2 at W[10]. Chroma edges wait as long as luma ones, so
  // that their ops never overlap those of the last luma edge. One filter
  // serves every column: luma column (lane l, half h) at op 2l+h reads row j
  // (j = 0 is q6, 13 is p6) from W[2(j+l)], chroma column l at op l reads row
  // j (0 is q2, 5 is p2) from W[10+j+l]. Results come back 6 advances after
  // the taps were read; the last return is at W[36], the window's end.
  localparam int CHROMA_TAP = 10;
  localparam int RETURN     = 6;

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  //--------------------------------------------------------------------------
  // Output queue
  //--------------------------------------------------------------------------

  logic [BEAT_BITS-1:0] queue_data [2];
  logic                 queue_write_ptr;
  logic                 queue_read_ptr;
  logic [1:0]           queue_count;
  logic                 room;
  logic                 push;
  logic                 pop;

  assign room      = queue_count != 2'd2;
  assign pop       = out_valid && out_ready;
  assign out_valid = queue_count != 2'd0;
  assign out_data  = queue_data[queue_read_ptr];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      queue_write_ptr <= 1'b0;
      queue_read_ptr  <= 1'b0;
      queue_count     <= 2'd0;
    end else begin
      if (push)
        queue_write_ptr <= !queue_write_ptr;
      if (pop)
        queue_read_ptr <= !queue_read_ptr;
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  //--------------------------------------------------------------------------
  // Stream position
  //--------------------------------------------------------------------------

  // The window moves only with a beat, except at a strip start, where no
  // edge needs rows on both sides of the gap and the pass may flush.
  logic       advance;
  logic       in_take;
  logic       prm_block;
  logic [6:0] sbrow;
  logic [8:0] strip;
  logic [1:0] plane;
  logic [6:0] plane_row;
  logic       half;
  logic       flush_row;
  logic       above;
  logic [6:0] height;
  logic [6:0] plane_rows;
  logic       last_row;
  logic       strip_start;

  assign flush_row   = sbrow == cfg_sbrows;
  assign above       = sbrow != 7'd0;
  assign height      = (sbrow == cfg_sbrows - 7'd1) ? cfg_last_rows : 7'd64;
  assign plane_rows  = flush_row ? ((plane == 2'd0) ? 7'd4 : 7'd2)
                                 : ((plane == 2'd0) ? height + (above ? 7'd4 : 7'd0)
                                                    : {1'b0, height[6:1]} + (above ? 7'd2 : 7'd0));
  assign last_row    = plane_row == plane_rows - 7'd1;
  assign strip_start = (plane == 2'd0) && (plane_row == 7'd0) && !half;

  assign in_ready = room && !rst_q && !prm_block;
  assign in_take  = in_valid && in_ready;
  assign advance  = room && !rst_q && !prm_block && (in_valid || strip_start);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      sbrow     <= '0;
      strip     <= '0;
      plane     <= '0;
      plane_row <= '0;
      half      <= 1'b0;
    end else if (in_take) begin
      if (plane == 2'd0)
        half <= !half;
      if ((plane != 2'd0) || half) begin
        plane_row <= last_row ? 7'd0 : plane_row + 7'd1;
        if (last_row)
          plane <= (plane == 2'd2) ? 2'd0 : plane + 2'd1;
        if (last_row && (plane == 2'd2)) begin
          if (strip == cfg_strips - 9'd1) begin
            strip <= '0;
            sbrow <= flush_row ? 7'd0 : sbrow + 7'd1;
          end else
            strip <= strip + 9'd1;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Edge keys and their delay to the trigger
  //--------------------------------------------------------------------------

  typedef struct packed {
    logic       chroma;
    logic [2:0] block_row;
    logic       middle;
    logic       boundary;
    logic       first_in_strip;
    logic       first_in_plane;
  } key_t;

  logic       key_valid;
  key_t       key;
  logic       keys_valid [KEY_DELAY];
  key_t       keys       [KEY_DELAY];
  logic [3:0] luma_edge;
  logic [4:0] chroma_row;

  // Edge and row numbers within the superblock row, above rows excluded
  assign luma_edge  = plane_row[5:2] - {3'd0, above};
  assign chroma_row = plane_row[4:0] - (above ? 5'd2 : 5'd0);

  always_comb begin
    key_valid = 1'b0;
    key       = '0;
    if (in_take && !flush_row) begin
      if (plane == 2'd0) begin
        key_valid          = !half && (plane_row[1:0] == 2'd0) && (plane_row >= 7'd4);
        key.block_row      = luma_edge[3:1];
        key.middle         = luma_edge[0];
        key.boundary       = above && (plane_row == 7'd4);
        key.first_in_strip = plane_row == 7'd4;
      end else begin
        key_valid          = (chroma_row[1:0] == 2'd0) && (plane_row >= (above ? 7'd2 : 7'd4));
        key.chroma         = 1'b1;
        key.block_row      = chroma_row[4:2];
        key.boundary       = above && (plane_row == 7'd2);
        key.first_in_plane = above ? (plane_row == 7'd2) : (plane_row == 7'd4);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      for (int i = 0; i < KEY_DELAY; i++)
        keys_valid[i] <= 1'b0;
    else if (advance) begin
      keys_valid[0] <= key_valid;
      for (int i = 1; i < KEY_DELAY; i++)
        keys_valid[i] <= keys_valid[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && key_valid)
      keys[0] <= key;
    for (int i = 1; i < KEY_DELAY; i++)
      if (advance && keys_valid[i - 1])
        keys[i] <= keys[i - 1];
  end

  //--------------------------------------------------------------------------
  // Horizontal word, taken at the strip's first edge
  //--------------------------------------------------------------------------

  // The last edges of a strip trigger after its end, before the first edge of
  // the next strip, so one set of registers holds the word. The luma fields
  // are kept in block-row order and move up one row at every top edge after
  // the first, so the current row's fields are always at the head.
  localparam int LUMA_BITS   = 2 * FIELD_BITS + 14;
  localparam int CHROMA_BITS = 8;
  localparam int BLOCK_ROWS  = 8;

  key_t                   trigger_key;
  logic                   trigger;
  logic                   first_edge;
  logic                   word_load;
  logic                   word_shift;
  logic [LUMA_BITS-1:0]   luma_fields   [BLOCK_ROWS];
  logic [CHROMA_BITS-1:0] chroma_fields [BLOCK_ROWS];

  // Keep top fields whole, middle fields as on and level, chroma as on, long and level
  function automatic logic [LUMA_BITS-1:0] luma_part(input logic [WORD_ROW-1:0] row);
    return {row[3*FIELD_BITS + 8], row[3*FIELD_BITS +: 6], row[2*FIELD_BITS + 8], row[2*FIELD_BITS +: 6],
            row[0 +: 2*FIELD_BITS]};
  endfunction

  function automatic logic [CHROMA_BITS-1:0] chroma_part(input logic [WORD_ROW-1:0] row);
    return {row[4*FIELD_BITS + 8], row[4*FIELD_BITS + 6], row[4*FIELD_BITS +: 6]};
  endfunction

  assign trigger_key = keys[KEY_DELAY - 1];
  assign trigger     = keys_valid[KEY_DELAY - 1];
  assign first_edge  = trigger && trigger_key.first_in_strip;
  assign prm_block   = first_edge && !prm_valid;
  assign prm_ready   = first_edge && room && !rst_q && (in_valid || strip_start);
  assign word_load   = prm_valid && prm_ready;
  assign word_shift  = advance && trigger && !trigger_key.chroma && !trigger_key.middle
                    && !trigger_key.first_in_strip;

  always_ff @(posedge clk) begin
    if (word_load)
      for (int r = 0; r < BLOCK_ROWS; r++) begin
        luma_fields[r]   <= luma_part(prm_data[WORD_ROW*r +: WORD_ROW]);
        chroma_fields[r] <= chroma_part(prm_data[WORD_ROW*r +: WORD_ROW]);
      end
    else if (word_shift)
      for (int r = 0; r < BLOCK_ROWS - 1; r++)
        luma_fields[r] <= luma_fields[r + 1];
  end

  //--------------------------------------------------------------------------
  // Op sequencer: 8 luma or 4 chroma column ops an edge
  //--------------------------------------------------------------------------

  logic [LUMA_BITS-1:0]   luma_head;
  logic [CHROMA_BITS-1:0] chroma_head;
  logic [FIELD_BITS-1:0]  field_0;
  logic [FIELD_BITS-1:0]  field_1;

  // Middle edges are 4 taps; at the superblock-row boundary luma is at most
  // 8 taps and chroma 4
  function automatic logic [FIELD_BITS-1:0] luma_field(input logic [FIELD_BITS-1:0] f, input logic boundary);
    return {f[8], (boundary && (f[7:6] == 2'd3)) ? 2'd2 : f[7:6], f[5:0]};
  endfunction

  // Take the first edge's row from the word itself; a top edge after it moves the rows up
  always_comb begin
    if (trigger_key.first_in_strip)
      luma_head = luma_part(prm_data[0 +: WORD_ROW]);
    else if (trigger_key.middle)
      luma_head = luma_fields[0];
    else
      luma_head = luma_fields[1];
    chroma_head = chroma_fields[trigger_key.block_row];

    if (trigger_key.chroma) begin
      field_0 = {chroma_head[7], 1'b0, chroma_head[6] && !trigger_key.boundary, chroma_head[5:0]};
      field_1 = field_0;
    end else if (trigger_key.middle) begin
      field_0 = {luma_head[2*FIELD_BITS + 6], 2'd0, luma_head[2*FIELD_BITS +: 6]};
      field_1 = {luma_head[2*FIELD_BITS + 13], 2'd0, luma_head[2*FIELD_BITS + 7 +: 6]};
    end else begin
      field_0 = luma_field(luma_head[0 +: FIELD_BITS], trigger_key.boundary);
      field_1 = luma_field(luma_head[FIELD_BITS +: FIELD_BITS], trigger_key.boundary);
    end
  end

  logic                  seq_valid;
  logic                  seq_chroma;
  logic                  seq_forward;
  logic [2:0]            seq_op;
  logic [FIELD_BITS-1:0] seq_field_0;
  logic [FIELD_BITS-1:0] seq_field_1;

  always_ff @(posedge clk) begin
    if (rst_q)
      seq_valid <= 1'b0;
    else if (advance) begin
      if (trigger)
        seq_valid <= 1'b1;
      else if (seq_valid && (seq_op == (seq_chroma ? 3'd3 : 3'd7)))
        seq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (trigger) begin
        seq_chroma  <= trigger_key.chroma;
        seq_forward <= trigger_key.chroma && !trigger_key.first_in_plane;
        seq_op      <= 3'd0;
        seq_field_0 <= field_0;
        seq_field_1 <= field_1;
      end else if (seq_valid)
        seq_op <= seq_op + 3'd1;
    end
  end

  //--------------------------------------------------------------------------
  // Window and tap select
  //--------------------------------------------------------------------------

  logic [BEAT_BITS-1:0]   window       [WINDOW];
  logic                   window_valid [WINDOW];
  logic [1:0]             op_lane;
  logic [FIELD_BITS-1:0]  op_field;
  logic [SAMPLE_BITS-1:0] luma_tap     [14];
  logic [SAMPLE_BITS-1:0] chroma_tap   [6];

  assign op_lane  = seq_chroma ? seq_op[1:0] : seq_op[2:1];
  assign op_field = (!seq_chroma && seq_op[0]) ? seq_field_1 : seq_field_0;

  always_comb begin
    for (int j = 0; j < 14; j++) begin
      luma_tap[j] = '0;
      for (int l = 0; l < LANES; l++)
        if (op_lane == 2'(l))
          luma_tap[j] = window[2*(j + l)][SAMPLE_BITS*l +: SAMPLE_BITS];
    end
    for (int j = 0; j < 6; j++) begin
      chroma_tap[j] = '0;
      for (int l = 0; l < LANES; l++)
        if (op_lane == 2'(l))
          chroma_tap[j] = window[CHROMA_TAP + j + l][SAMPLE_BITS*l +: SAMPLE_BITS]
                        ^ {SAMPLE_BITS{((CHROMA_TAP + j + l) % 2) == 1}};
    end
  end

  // Stage 0: register the taps
  logic        tap_valid;
  logic        tap_on;
  logic [1:0]  tap_length;
  logic [5:0]  tap_level;
  logic        tap_chroma;
  logic        tap_forward;
  logic [1:0]  tap_lane;
  logic [69:0] tap_p;
  logic [69:0] tap_q;

  always_ff @(posedge clk) begin
    if (rst_q)
      tap_valid <= 1'b0;
    else if (advance)
      tap_valid <= seq_valid;
  end

  always_ff @(posedge clk) begin
    if (advance && seq_valid) begin
      tap_on      <= op_field[8];
      tap_length  <= op_field[7:6];
      tap_level   <= op_field[5:0];
      tap_chroma  <= seq_chroma;
      tap_forward <= seq_forward;
      tap_lane    <= op_lane;
      for (int i = 0; i < 7; i++) begin
        tap_p[SAMPLE_BITS*i +: SAMPLE_BITS] <= (seq_chroma && (i < 3)) ? chroma_tap[3 + i] : luma_tap[7 + i];
        tap_q[SAMPLE_BITS*i +: SAMPLE_BITS] <= (seq_chroma && (i < 3)) ? chroma_tap[2 - i] : luma_tap[6 - i];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Edge filter
  //--------------------------------------------------------------------------

  logic        filter_valid;
  logic [2:0]  filter_tag;
  logic [59:0] filter_p;
  logic [59:0] filter_q;
  logic [5:0]  filter_write_p;
  logic [5:0]  filter_write_q;
  logic        forward;
  logic [69:0] filter_in_p;

  // A chroma edge 4 rows below the previous one reads that edge's q1 as its
  // p2 in the cycle the result returns, so take it from the filter output
  assign forward = tap_forward && filter_valid && filter_tag[2] && (filter_tag[1:0] == tap_lane)
                && filter_write_q[1];

  always_comb begin
    filter_in_p = tap_p;
    if (forward)
      filter_in_p[2*SAMPLE_BITS +: SAMPLE_BITS] = filter_q[SAMPLE_BITS +: SAMPLE_BITS];
  end

  ppf_edge_filter #(
    .WIDE      (1'b1),
    .CARRY     (1'b1),
    .TAG_WIDTH (3)
  ) u_filter (
    .clk         (clk),
    .rst         (rst_q),
    .advance     (advance),
    .sharpness   (cfg_sharpness),
    .in_valid    (tap_valid),
    .in_on       (tap_on),
    .in_length   (tap_length),
    .in_level    (tap_level),
    .in_p        (filter_in_p),
    .in_q        (tap_q),
    .in_tag      ({tap_chroma, tap_lane}),
    .near_2      ('0),
    .near_3      ('0),
    .out_valid   (filter_valid),
    .out_tag     (filter_tag),
    .out_p       (filter_p),
    .out_q       (filter_q),
    .out_p_write (filter_write_p),
    .out_q_write (filter_write_q)
  );

  //--------------------------------------------------------------------------
  // Window shift with write-back
  //--------------------------------------------------------------------------

  // Luma row j (1 is q5, 12 is p5) of lane l returns to W[2(j+l)+6], chroma
  // row j (1 is q1, 4 is p1) to W[16+j+l]. Odd positions hold the inverted
  // beat, so that a hop through the library's inverting flip-flops needs no
  // inverter; luma taps and returns and the output are all at even positions.
  logic [BEAT_BITS-1:0]   shifted   [WINDOW];
  logic                   rewritten [WINDOW];
  logic [SAMPLE_BITS-1:0] polarity  [WINDOW];

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      polarity[i]  = {SAMPLE_BITS{(i % 2) == 1}};
      shifted[i]   = (i == 0) ? in_data : ~window[(i == 0) ? 0 : i - 1];
      rewritten[i] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if ((i % 2 == 0) && ((i - RETURN) / 2 - l >= 1) && ((i - RETURN) / 2 - l <= 12)) begin
          if (filter_valid && !filter_tag[2] && (filter_tag[1:0] == 2'(l))) begin
            if (((i - RETURN) / 2 - l <= 6) && filter_write_q[(6 - ((i - RETURN) / 2 - l)) % 6]) begin
              shifted[i][SAMPLE_BITS*l +: SAMPLE_BITS] =
                filter_q[SAMPLE_BITS*((6 - ((i - RETURN) / 2 - l)) % 6) +: SAMPLE_BITS];
              rewritten[i] = 1'b1;
            end
            if (((i - RETURN) / 2 - l >= 7) && filter_write_p[((i - RETURN) / 2 - l - 7) % 6]) begin
              shifted[i][SAMPLE_BITS*l +: SAMPLE_BITS] =
                filter_p[SAMPLE_BITS*(((i - RETURN) / 2 - l - 7) % 6) +: SAMPLE_BITS];
              rewritten[i] = 1'b1;
            end
          end
        end
        if ((i - CHROMA_TAP - RETURN - l >= 1) && (i - CHROMA_TAP - RETURN - l <= 4)) begin
          if (filter_valid && filter_tag[2] && (filter_tag[1:0] == 2'(l))) begin
            if ((i - CHROMA_TAP - RETURN - l <= 2) && filter_write_q[(2 - (i - CHROMA_TAP - RETURN - l)) % 6]) begin
              shifted[i][SAMPLE_BITS*l +: SAMPLE_BITS] =
                filter_q[SAMPLE_BITS*((2 - (i - CHROMA_TAP - RETURN - l)) % 6) +: SAMPLE_BITS] ^ polarity[i];
              rewritten[i] = 1'b1;
            end
            if ((i - CHROMA_TAP - RETURN - l >= 3) && filter_write_p[(i - CHROMA_TAP - RETURN - l - 3) % 6]) begin
              shifted[i][SAMPLE_BITS*l +: SAMPLE_BITS] =
                filter_p[SAMPLE_BITS*((i - CHROMA_TAP - RETURN - l - 3) % 6) +: SAMPLE_BITS] ^ polarity[i];
              rewritten[i] = 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      for (int i = 0; i < WINDOW; i++)
        window_valid[i] <= 1'b0;
    else if (advance) begin
      window_valid[0] <= in_take;
      for (int i = 1; i < WINDOW; i++)
        window_valid[i] <= window_valid[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_take)
      window[0] <= shifted[0];
    for (int i = 1; i < WINDOW; i++)
      if (advance && (window_valid[i - 1] || rewritten[i]))
        window[i] <= shifted[i];
  end

  assign push = advance && window_valid[WINDOW - 1];

  always_ff @(posedge clk) begin
    if (push)
      queue_data[queue_write_ptr] <= window[WINDOW - 1];
  end

endmodule
