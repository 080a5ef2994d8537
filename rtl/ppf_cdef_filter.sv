// CDEF directional filter

module ppf_cdef_filter (
  input  logic         clk,
  input  logic         rst,
  input  logic [8:0]   cfg_strips,
  input  logic [6:0]   cfg_sbrows,
  input  logic [6:0]   cfg_last_rows,
  input  logic [1:0]   cfg_damping,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [39:0]  in_data,
  input  logic         prm_valid,
  output logic         prm_ready,
  input  logic [103:0] prm_data,
  input  logic         dir_valid,
  input  logic [7:0]   dir_data,
  input  logic         tap_valid,
  output logic         tap_ready,
  input  logic [559:0] tap_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [39:0]  out_data
);

  localparam int LANES = 4;
  localparam int STORE_BANKS = 4;
  localparam int BANK_BEATS = 51;
  localparam int EDGE_ROWS = 128;
  localparam int OUT_DEPTH = 16;
  localparam logic [1:0] FILL = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;

  // Local reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Input queue
  logic [39:0] in_mem [0:1];
  logic        in_write_ptr;
  logic        in_read_ptr;
  logic [1:0]  in_count;
  logic        in_full;
  logic        in_push;
  logic        in_pop;
  logic        in_have;
  logic [1:0]  in_count_next;

  assign in_ready = ~in_full;
  assign in_push = in_valid & ~in_full;
  assign in_have = (in_count != 2'd0);
  assign in_count_next = in_count + 2'(in_push) - 2'(in_pop);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_write_ptr <= 1'b0;
      in_read_ptr <= 1'b0;
      in_count <= 2'd0;
      in_full <= 1'b1;
    end else begin
      in_write_ptr <= in_write_ptr ^ in_push;
      in_read_ptr <= in_read_ptr ^ in_pop;
      in_count <= in_count_next;
      in_full <= (in_count_next == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (in_push) begin
      in_mem[in_write_ptr] <= in_data;
    end
  end

  // Deringing word queue
  // Four words let the unpacker run up to three strips ahead of the strip
  // being filtered.
  logic [103:0] prm_mem [0:3];
  logic [1:0]   prm_write_ptr;
  logic [1:0]   prm_read_ptr;
  logic [2:0]   prm_count;
  logic         prm_full;
  logic         prm_push;
  logic         prm_pop;
  logic         prm_have;
  logic [2:0]   prm_count_next;
  logic [103:0] prm_head;

  assign prm_ready = ~prm_full;
  assign prm_push = prm_valid & ~prm_full;
  assign prm_have = (prm_count != 3'd0);
  assign prm_count_next = prm_count + 3'(prm_push) - 3'(prm_pop);
  assign prm_head = prm_mem[prm_read_ptr];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      prm_write_ptr <= 2'd0;
      prm_read_ptr <= 2'd0;
      prm_count <= 3'd0;
      prm_full <= 1'b1;
    end else begin
      prm_write_ptr <= prm_write_ptr + 2'(prm_push);
      prm_read_ptr <= prm_read_ptr + 2'(prm_pop);
      prm_count <= prm_count_next;
      prm_full <= (prm_count_next == 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (prm_push) begin
      prm_mem[prm_write_ptr] <= prm_data;
    end
  end

  // Tap rows of one strip
  // The word is taken as soon as it is offered and held until the Cr rows
  // of its strip enter the window.
  logic [559:0] tap_head;
  logic         tap_have;
  logic         tap_block;
  logic         tap_take;
  logic         tap_have_next;
  logic         tap_pop;

  assign tap_ready = ~tap_block;
  assign tap_take = tap_valid & ~tap_block;
  assign tap_have_next = ~tap_pop & (tap_have | tap_take);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      tap_have <= 1'b0;
      tap_block <= 1'b1;
    end else begin
      tap_have <= tap_have_next;
      tap_block <= tap_have_next;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_take) begin
      tap_head <= tap_data;
    end
  end

  // Directions of two strips
  // One strip's blocks are written while the strip before it is filtered.
  logic       dir_in_valid;
  logic [7:0] dir_in_data;
  logic [7:0] dir_mem [0:15];
  logic       dir_write_buf;
  logic [2:0] dir_write_block;
  logic [8:0] dir_write_strip;
  logic [6:0] dir_write_sbrow;
  logic [2:0] dir_last_block;
  logic       dir_strip_done;
  logic       dir_strip_used;
  logic [1:0] dir_strips;
  logic       dir_read_buf;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      dir_in_valid <= 1'b0;
    end else begin
      dir_in_valid <= dir_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dir_valid) begin
      dir_in_data <= dir_data;
    end
  end

  assign dir_last_block = (dir_write_sbrow == cfg_sbrows - 7'd1) ? 3'(cfg_last_rows[6:3] - 4'd1) : 3'd7;
  assign dir_strip_done = dir_in_valid & (dir_write_block == dir_last_block);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      dir_write_buf <= 1'b0;
      dir_write_block <= 3'd0;
      dir_write_strip <= 9'd0;
      dir_write_sbrow <= 7'd0;
      dir_strips <= 2'd0;
    end else begin
      if (dir_in_valid) begin
        if (dir_strip_done) begin
          dir_write_block <= 3'd0;
          dir_write_buf <= ~dir_write_buf;
          if (dir_write_strip == cfg_strips - 9'd1) begin
            dir_write_strip <= 9'd0;
            dir_write_sbrow <= (dir_write_sbrow == cfg_sbrows - 7'd1) ? 7'd0 : dir_write_sbrow + 7'd1;
          end else begin
            dir_write_strip <= dir_write_strip + 9'd1;
          end
        end else begin
          dir_write_block <= dir_write_block + 3'd1;
        end
      end
      dir_strips <= dir_strips + 2'(dir_strip_done) - 2'(dir_strip_used);
    end
  end

  always_ff @(posedge clk) begin
    if (dir_in_valid) begin
      dir_mem[{dir_write_buf, dir_write_block}] <= dir_in_data;
    end
  end

  // Step sequencer
  // Strip k is filtered while strip k + 1 arrives (a run slot). The first
  // strip of a superblock row only fills the store, and the last is drained
  // alone. Each plane starts with its above rows, which pass unchanged,
  // then its rows go through the window, which is drained at the plane's end.
  logic [1:0] slot;
  logic [6:0] sbrow;
  logic [8:0] strip;
  logic [1:0] plane;
  logic       above;
  logic [7:0] step;
  logic [7:0] position;
  logic       slot_first;
  logic [6:0] row_height;
  logic       row_top;
  logic       row_flush;
  logic [4:0] row_tap;
  logic       frame_start;
  logic [6:0] first_height;

  logic       luma;
  logic       step_in_row;
  logic       step_at_last;
  logic       row_empty;
  logic       consume;
  logic       need_in;
  logic       out_step;
  logic       phase_last;
  logic       plane_last;
  logic       slot_end;
  logic       needs_words;
  logic       words_ok;
  logic       credit_ok;
  logic       go;
  logic [5:0] outstanding;

  logic [6:0] sbrow_next;
  logic       next_flush;
  logic       next_last;
  logic [6:0] height_next;

  // Compare a step with the row sizes of its plane
  // The sequencer registers the result with the step, plane and height that it
  // describes, so that go and the position update see flags, not the arithmetic.
  function automatic logic [2:0] row_compares(input logic [7:0] at_step, input logic [1:0] at_plane,
                                              input logic [6:0] height);
    logic [7:0] beats;
    logic [7:0] last;
    beats = (at_plane == 2'd0) ? {height, 1'b0} : {2'd0, height[6:1]};
    last = (at_plane == 2'd0) ? {height, 1'b0} + 8'd4 : {2'd0, height[6:1]} + 8'd1;
    row_compares = {at_step < beats, at_step == last, height == 7'd0};
  endfunction

  assign luma = (plane == 2'd0);
  assign consume = above | step_in_row;
  assign need_in = consume & (slot != DRAIN);
  assign out_step = (slot != FILL) & (above | (step >= (luma ? 8'd5 : 8'd2)));
  assign phase_last = above ? (step[2:0] == (luma ? 3'd7 : 3'd1)) : step_at_last;
  assign plane_last = phase_last & (~above | row_empty);
  assign slot_end = plane_last & (plane == 2'd2);

  assign needs_words = slot_first & (slot != FILL) & ~row_flush;
  assign words_ok = prm_have & (dir_strips != 2'd0) & (row_top | tap_have);
  assign credit_ok = (outstanding < 6'(OUT_DEPTH));
  assign go = ~rst_q & (~need_in | in_have) & (~out_step | credit_ok) & (~needs_words | words_ok);

  assign in_pop = go & need_in;
  assign prm_pop = go & slot_end & (slot != FILL) & ~row_flush;
  assign dir_strip_used = prm_pop;

  assign first_height = (cfg_sbrows == 7'd1) ? cfg_last_rows : 7'd64;
  assign sbrow_next = row_flush ? 7'd0 : sbrow + 7'd1;
  assign next_flush = (sbrow_next == cfg_sbrows);
  assign next_last = (sbrow_next == cfg_sbrows - 7'd1);
  assign height_next = next_flush ? 7'd0 : (next_last ? cfg_last_rows : 7'd64);

  // The first superblock row's sizes are reloaded while the unit waits for
  // a frame, since a new configuration can be applied between frames.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      frame_start <= 1'b1;
    end else if (go) begin
      frame_start <= slot_end & (slot == DRAIN) & row_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      slot <= FILL;
      sbrow <= 7'd0;
      strip <= 9'd0;
      plane <= 2'd0;
      above <= 1'b0;
      step <= 8'd0;
      position <= 8'd0;
      slot_first <= 1'b1;
      row_height <= first_height;
      {step_in_row, step_at_last, row_empty} <= row_compares(8'd0, 2'd0, first_height);
      row_top <= 1'b1;
      row_flush <= 1'b0;
      row_tap <= {1'b1, first_height[6:3]};
      dir_read_buf <= 1'b0;
    end else if (frame_start && !go) begin
      row_height <= first_height;
      {step_in_row, step_at_last, row_empty} <= row_compares(step, plane, first_height);
      row_tap <= {1'b1, first_height[6:3]};
    end else if (go) begin
      slot_first <= slot_end;
      if (consume) begin
        position <= position + 8'd1;
      end
      if (!phase_last) begin
        step <= step + 8'd1;
        {step_in_row, step_at_last, row_empty} <= row_compares(step + 8'd1, plane, row_height);
      end else if (!plane_last) begin
        above <= 1'b0;
        step <= 8'd0;
        {step_in_row, step_at_last, row_empty} <= row_compares(8'd0, plane, row_height);
      end else if (!slot_end) begin
        plane <= plane + 2'd1;
        above <= ~row_top;
        step <= 8'd0;
        {step_in_row, step_at_last, row_empty} <= row_compares(8'd0, plane + 2'd1, row_height);
      end else begin
        plane <= 2'd0;
        step <= 8'd0;
        {step_in_row, step_at_last, row_empty} <= row_compares(8'd0, 2'd0, row_height);
        position <= 8'd0;
        above <= ~row_top;
        if (prm_pop) begin
          dir_read_buf <= ~dir_read_buf;
        end
        case (slot)
          FILL: begin
            slot <= RUN;
            strip <= 9'd1;
          end
          RUN: begin
            if (strip == cfg_strips - 9'd1) begin
              slot <= DRAIN;
            end else begin
              strip <= strip + 9'd1;
            end
          end
          default: begin
            slot <= FILL;
            strip <= 9'd0;
            sbrow <= sbrow_next;
            row_height <= height_next;
            {step_in_row, step_at_last, row_empty} <= row_compares(8'd0, 2'd0, height_next);
            row_top <= (sbrow_next == 7'd0);
            row_tap <= {sbrow_next == 7'd0, height_next[6:3]};
            row_flush <= next_flush;
            above <= (sbrow_next != 7'd0);
          end
        endcase
      end
    end
  end

  // Output credits
  // Every issued output beat holds a place in the output queue until it
  // leaves, so the pipeline never stops.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      outstanding <= 6'd0;
    end else begin
      outstanding <= outstanding + 6'(go & out_step) - 6'(out_valid & out_ready);
    end
  end

  // Step decode
  logic       rows_phase;
  logic       load_left;
  logic       shift_row;
  logic       row_unavailable;
  logic       first_shift;
  logic [2:0] block_row;

  assign rows_phase = (slot != FILL) & ~above;
  assign load_left = rows_phase & luma & ~step[0] & step_in_row;
  assign shift_row = rows_phase & (~luma | step[0]);
  assign row_unavailable = ~step_in_row;
  assign first_shift = luma ? (step == 8'd1) : (step == 8'd0);
  assign block_row = luma ? 3'((step - 8'd5) >> 4) : 3'((step - 8'd2) >> 2);

  // Strip store
  // A delay line of one strip, in four banks that take the beats in turn,
  // so that only a quarter of the store is clocked for each beat. A strip
  // has 3h or 3h + 12 beats, so each bank delays by a quarter of a strip and
  // the beat of the previous strip at the same position is read from the
  // bank's tap before the bank shifts.
  logic [39:0] store [0:STORE_BANKS-1][0:BANK_BEATS-1];
  logic [39:0] tap_beat [0:STORE_BANKS-1];
  logic [39:0] read_beat;
  logic [39:0] next_beat;

  // Tap of a bank: 6n - 1 in the first superblock row, 6n + 2 after it, for
  // n = h/8 (n = 0 in the flush row). The odd taps of the first superblock
  // row hold the beat inverted.
  logic        tap_inverted;

  assign tap_inverted = row_tap[4] & (row_tap[3:0] != 4'd0) & (row_tap[3:0] <= 4'd8);

  always_comb begin
    for (int b = 0; b < STORE_BANKS; b++) begin
      case (row_tap)
        5'h11: tap_beat[b] = store[b][5];
        5'h12: tap_beat[b] = store[b][11];
        5'h13: tap_beat[b] = store[b][17];
        5'h14: tap_beat[b] = store[b][23];
        5'h15: tap_beat[b] = store[b][29];
        5'h16: tap_beat[b] = store[b][35];
        5'h17: tap_beat[b] = store[b][41];
        5'h18: tap_beat[b] = store[b][47];
        5'h01: tap_beat[b] = store[b][8];
        5'h02: tap_beat[b] = store[b][14];
        5'h03: tap_beat[b] = store[b][20];
        5'h04: tap_beat[b] = store[b][26];
        5'h05: tap_beat[b] = store[b][32];
        5'h06: tap_beat[b] = store[b][38];
        5'h07: tap_beat[b] = store[b][44];
        5'h08: tap_beat[b] = store[b][50];
        default: tap_beat[b] = store[b][2];
      endcase
    end
  end

  // Stage 1 registers
  logic        s1_valid;
  logic        s1_out;
  logic        s1_pass;
  logic [1:0]  s1_plane;
  logic        s1_load;
  logic        s1_shift;
  logic        s1_unavailable;
  logic        s1_first;
  logic        s1_tap_pop;
  logic        s1_edge_write;
  logic        s1_consume;
  logic [1:0]  s1_bank;
  logic        s1_half;
  logic        s1_left_ok;
  logic        s1_right_ok;
  logic        s1_above_ok;
  logic [12:0] s1_fields;
  logic [7:0]  s1_direction;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      s1_out <= out_step;
      s1_pass <= above & out_step;
      s1_plane <= plane;
      s1_load <= load_left;
      s1_shift <= shift_row;
      s1_unavailable <= row_unavailable;
      s1_first <= first_shift;
      s1_tap_pop <= shift_row & first_shift & (plane == 2'd2) & ~row_top;
      s1_edge_write <= shift_row & ~row_unavailable;
      s1_consume <= consume;
      s1_bank <= position[1:0];
      s1_half <= luma & ~step[0];
      s1_left_ok <= (slot == DRAIN) | (strip != 9'd1);
      s1_right_ok <= (slot == RUN);
      s1_above_ok <= ~row_top;
      s1_fields <= prm_head[13*block_row +: 13];
      s1_direction <= dir_mem[{dir_read_buf, block_row}];
      read_beat <= tap_beat[position[1:0]] ^ {40{tap_inverted}};
      if (need_in) begin
        next_beat <= in_mem[in_read_ptr];
      end
    end
  end

  // Invert the beat at every hop, so that a hop needs no inverter behind
  // the library's inverting flip-flops. Odd stages hold the beat inverted.
  always_ff @(posedge clk) begin
    for (int b = 0; b < STORE_BANKS; b++) begin
      if (s1_valid && s1_consume && s1_bank == 2'(b)) begin
        store[b][0] <= next_beat;
        for (int i = 1; i < BANK_BEATS; i++) begin
          store[b][i] <= ~store[b][i-1];
        end
      end
    end
  end

  // Edge columns
  // The two right columns of each row of a strip, delayed by one strip of
  // 2h rows, give the next strip its left columns. The line inverts at every
  // hop as the store does, starting inverted, so the odd taps read true.
  logic [19:0] edge_line [0:EDGE_ROWS-1];
  logic [19:0] read_edge;

  always_comb begin
    case (row_height[6:3])
      4'd1: read_edge = edge_line[15];
      4'd2: read_edge = edge_line[31];
      4'd3: read_edge = edge_line[47];
      4'd4: read_edge = edge_line[63];
      4'd5: read_edge = edge_line[79];
      4'd6: read_edge = edge_line[95];
      4'd7: read_edge = edge_line[111];
      default: read_edge = edge_line[127];
    endcase
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s1_edge_write) begin
      edge_line[0] <= ~read_beat[39:20];
      for (int i = 1; i < EDGE_ROWS; i++) begin
        edge_line[i] <= ~edge_line[i-1];
      end
    end
  end

  assign tap_pop = s1_valid & s1_tap_pop;

  // Row window
  // Rows r-2 to r+2 of the plane around output row r; a luma row is built
  // from its left half (held) and its right half.
  logic [119:0] window_row [0:4];
  logic [4:0]   window_ok;
  logic [39:0]  held_left;
  logic [19:0]  held_right;
  logic [119:0] new_row;
  logic [119:0] tap_upper;
  logic [119:0] tap_lower;

  always_comb begin
    if (s1_plane == 2'd0) begin
      new_row = {held_right, read_beat, held_left, read_edge};
      tap_upper = tap_head[119:0];
      tap_lower = tap_head[239:120];
    end else if (s1_plane == 2'd1) begin
      new_row = {40'd0, next_beat[19:0], read_beat, read_edge};
      tap_upper = {40'd0, tap_head[319:240]};
      tap_lower = {40'd0, tap_head[399:320]};
    end else begin
      new_row = {40'd0, next_beat[19:0], read_beat, read_edge};
      tap_upper = {40'd0, tap_head[479:400]};
      tap_lower = {40'd0, tap_head[559:480]};
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s1_load) begin
      held_left <= read_beat;
      held_right <= next_beat[19:0];
    end
    if (s1_valid && s1_shift) begin
      window_row[0] <= window_row[1];
      window_row[1] <= window_row[2];
      window_row[2] <= s1_first ? tap_upper : window_row[3];
      window_row[3] <= s1_first ? tap_lower : window_row[4];
      window_row[4] <= new_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      window_ok <= 5'd0;
    end else if (s1_valid && s1_shift) begin
      window_ok[0] <= window_ok[1];
      window_ok[1] <= window_ok[2];
      window_ok[2] <= s1_first ? s1_above_ok : window_ok[3];
      window_ok[3] <= s1_first ? s1_above_ok : window_ok[4];
      window_ok[4] <= ~s1_unavailable;
    end
  end

  // Block strengths
  // Luma primary strength is scaled by the block variance; the direction is
  // forced to 0 when the plane's unscaled primary strength is 0.
  function automatic logic [4:0] secondary(input logic [1:0] code);
    case (code)
      2'd0: secondary = 5'd0;
      2'd1: secondary = 5'd4;
      2'd2: secondary = 5'd8;
      default: secondary = 5'd16;
    endcase
  endfunction

  logic        s2_valid;
  logic        s2_pass;
  logic [1:0]  s2_plane;
  logic        s2_half;
  logic        s2_left_ok;
  logic        s2_right_ok;
  logic [39:0] s2_beat;
  logic [5:0]  s2_pri;
  logic [4:0]  s2_sec;
  logic [2:0]  s2_dir;
  logic [3:0]  s2_damping;
  logic [11:0] col_ok;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & s1_out;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s1_out) begin
      logic [3:0] plane_pri;
      logic [9:0] scaled;
      logic       off;
      plane_pri = (s1_plane == 2'd0) ? s1_fields[3:0] : s1_fields[9:6];
      scaled = 10'({plane_pri, 2'b00}) * (10'd4 + 10'(s1_direction[6:3])) + 10'd8;
      off = s1_pass | s1_fields[12];
      if (s1_plane == 2'd0) begin
        s2_pri <= (off | ~s1_direction[7]) ? 6'd0 : 6'(scaled >> 4);
        s2_sec <= off ? 5'd0 : secondary(s1_fields[5:4]);
        s2_damping <= {2'b00, cfg_damping} + 4'd5;
      end else begin
        s2_pri <= off ? 6'd0 : {plane_pri, 2'b00};
        s2_sec <= off ? 5'd0 : secondary(s1_fields[11:10]);
        s2_damping <= {2'b00, cfg_damping} + 4'd4;
      end
      s2_dir <= (plane_pri == 4'd0) ? 3'd0 : s1_direction[2:0];
      s2_pass <= s1_pass;
      s2_plane <= s1_plane;
      s2_half <= s1_half;
      s2_left_ok <= s1_left_ok;
      s2_right_ok <= s1_right_ok;
      s2_beat <= read_beat;
    end
  end

  assign col_ok = (s2_plane == 2'd0) ? {{2{s2_right_ok}}, 8'hff, {2{s2_left_ok}}}
                                     : {4'h0, {2{s2_right_ok}}, 4'hf, {2{s2_left_ok}}};

  // Block thresholds and damping shifts
  // They depend only on the block, so the lanes share them.
  function automatic logic [3:0] damping_shift(input logic [3:0] damp, input logic [5:0] strength);
    logic [2:0] log2;
    log2 = 3'd0;
    for (int b = 1; b < 6; b++) begin
      if (strength[b]) begin
        log2 = 3'(b);
      end
    end
    damping_shift = (damp > {1'b0, log2}) ? damp - {1'b0, log2} : 4'd0;
  endfunction

  logic [6:0]  advance;
  logic [5:0]  pri_1;
  logic [4:0]  sec_1;
  logic [3:0]  damping_1;
  logic [5:0]  pri_2;
  logic [4:0]  sec_2;
  logic [3:0]  pri_shift_2;
  logic [3:0]  sec_shift_2;
  logic        pri_odd_3;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      pri_1 <= s2_pri;
      sec_1 <= s2_sec;
      damping_1 <= s2_damping;
    end
    if (advance[0]) begin
      pri_2 <= pri_1;
      sec_2 <= sec_1;
      pri_shift_2 <= damping_shift(damping_1, pri_1);
      sec_shift_2 <= damping_shift(damping_1, {1'b0, sec_1});
    end
    if (advance[1]) begin
      pri_odd_3 <= pri_2[2];
    end
  end

  // Filter lanes
  logic [599:0] window_flat;
  logic [9:0]  lane_out [0:LANES-1];

  assign window_flat = {window_row[4], window_row[3], window_row[2], window_row[1], window_row[0]};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      advance <= 7'd0;
    end else begin
      advance <= {advance[5:0], s2_valid};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ppf_cdef_lane #(
      .LANE (l)
    ) u_lane (
      .clk         (clk),
      .advance     ({advance[5:0], s2_valid}),
      .window      (window_flat),
      .row_ok      (window_ok),
      .col_ok      (col_ok),
      .half        (s2_half),
      .pass        (s2_pass),
      .pass_sample (s2_beat[10*l +: 10]),
      .dir         (s2_dir),
      .pri_2       (pri_2),
      .sec_2       (sec_2),
      .pri_shift_2 (pri_shift_2),
      .sec_shift_2 (sec_shift_2),
      .pri_odd_3   (pri_odd_3),
      .y           (lane_out[l])
    );
  end

  // Output queue
  logic [39:0] out_mem [0:OUT_DEPTH-1];
  logic [3:0]  out_write_ptr;
  logic [3:0]  out_read_ptr;
  logic [4:0]  out_count;
  logic        out_write;
  logic        out_load;

  assign out_write = advance[6];
  assign out_load = (out_count != 5'd0) & (~out_valid | out_ready);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_write_ptr <= 4'd0;
      out_read_ptr <= 4'd0;
      out_count <= 5'd0;
      out_valid <= 1'b0;
    end else begin
      out_write_ptr <= out_write_ptr + 4'(out_write);
      out_read_ptr <= out_read_ptr + 4'(out_load);
      out_count <= out_count + 5'(out_write) - 5'(out_load);
      out_valid <= out_load | (out_valid & ~out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (out_write) begin
      out_mem[out_write_ptr] <= {lane_out[3], lane_out[2], lane_out[1], lane_out[0]};
    end
    if (out_load) begin
      out_data <= out_mem[out_read_ptr];
    end
  end

endmodule
