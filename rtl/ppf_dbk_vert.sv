// Vertical-edge deblocking pass

module ppf_dbk_vert (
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
  localparam int ROW_BITS    = 2 * BEAT_BITS;
  localparam int FIELD_BITS  = 9;
  localparam int WORD_ROW    = 5 * FIELD_BITS;
  localparam int BANKS       = 24;
  localparam int BANK_BEATS  = 8;
  localparam int ROW_STAGES  = 4;
  localparam int MID_STAGES  = 4;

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
  logic [BEAT_BITS-1:0] push_data;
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

  always_ff @(posedge clk) begin
    if (push)
      queue_data[queue_write_ptr] <= push_data;
  end

  //--------------------------------------------------------------------------
  // Stream position and pass control
  //--------------------------------------------------------------------------

  // Within strips k > 0 and the drain the pipeline moves only with a beat, so
  // that every beat is written back to the strip store exactly 11 advances
  // after it was read. Free advances are allowed at a strip start and during
  // strip 0, where no read of the store is outstanding.
  logic       draining;
  logic [6:0] sbrow;
  logic [8:0] strip;
  logic [1:0] plane;
  logic [5:0] row;
  logic       half;
  logic [6:0] height;
  logic       last_row;
  logic       strip_first;
  logic       strip_end;
  logic       in_take;
  logic       beat_take;
  logic       read_take;
  logic       advance;
  logic       row_done;

  assign height      = (sbrow == cfg_sbrows - 7'd1) ? cfg_last_rows : 7'd64;
  assign last_row    = (plane == 2'd0) ? ({1'b0, row} == height - 7'd1)
                                       : ({1'b0, row} == {1'b0, height[6:1]} - 7'd1);
  assign strip_first = (plane == 2'd0) && (row == 6'd0) && !half;
  assign strip_end   = (plane == 2'd2) && last_row;

  assign in_ready  = room && !rst_q && !draining && (!strip_first || prm_valid);
  assign in_take   = in_valid && in_ready;
  assign beat_take = in_take || (draining && room && !rst_q);
  assign read_take = beat_take && (draining || (strip != 9'd0));
  assign advance   = room && !rst_q && (in_valid || draining || strip_first || (strip == 9'd0));
  assign row_done  = (plane != 2'd0) || half;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      draining <= 1'b0;
      sbrow    <= '0;
      strip    <= '0;
      plane    <= '0;
      row      <= '0;
      half     <= 1'b0;
    end else if (beat_take) begin
      if (plane == 2'd0)
        half <= !half;
      if (row_done) begin
        row <= last_row ? 6'd0 : row + 6'd1;
        if (last_row)
          plane <= (plane == 2'd2) ? 2'd0 : plane + 2'd1;
      end
      if (strip_end) begin
        if (draining) begin
          draining <= 1'b0;
          strip    <= '0;
          sbrow    <= (sbrow == cfg_sbrows - 7'd1) ? 7'd0 : sbrow + 7'd1;
        end else if (strip == cfg_strips - 9'd1)
          draining <= 1'b1;
        else
          strip <= strip + 9'd1;
      end
    end
  end

  // Take the strip's word with its first beat. The luma fields are kept in
  // block-row order and move up one row after each block row, so the current
  // row's fields are always at the head; the chroma fields are picked by row.
  localparam int LUMA_BITS   = 2 * FIELD_BITS + 14;
  localparam int CHROMA_BITS = 8;
  localparam int BLOCK_ROWS  = 8;

  logic [LUMA_BITS-1:0]   luma_fields   [BLOCK_ROWS];
  logic [CHROMA_BITS-1:0] chroma_fields [BLOCK_ROWS];
  logic                   word_shift;

  assign prm_ready  = in_take && strip_first;
  assign word_shift = beat_take && (plane == 2'd0) && half && (row[2:0] == 3'd7);

  always_ff @(posedge clk) begin
    if (prm_ready)
      for (int r = 0; r < BLOCK_ROWS; r++) begin
        luma_fields[r]   <= {prm_data[WORD_ROW*r + 3*FIELD_BITS + 8], prm_data[WORD_ROW*r + 3*FIELD_BITS +: 6],
                             prm_data[WORD_ROW*r + 2*FIELD_BITS + 8], prm_data[WORD_ROW*r + 2*FIELD_BITS +: 6],
                             prm_data[WORD_ROW*r +: 2*FIELD_BITS]};
        chroma_fields[r] <= {prm_data[WORD_ROW*r + 4*FIELD_BITS + 8], prm_data[WORD_ROW*r + 4*FIELD_BITS + 6],
                             prm_data[WORD_ROW*r + 4*FIELD_BITS +: 6]};
      end
    else if (word_shift)
      for (int r = 0; r < BLOCK_ROWS - 1; r++)
        luma_fields[r] <= luma_fields[r + 1];
  end

  //--------------------------------------------------------------------------
  // Strip store: 24 banks of 8 beats, each a shift register
  //--------------------------------------------------------------------------

  // A bank shifts out when read and shifts in when written. All eight reads of
  // a bank come before its first write, because the write of a beat lags its
  // read by 11 beats, so the banks need no read pointer.
  logic [BANKS-1:0]     read_select;
  logic [2:0]           read_beat;
  logic [4:0]           write_bank;
  logic [2:0]           write_beat;
  logic [4:0]           store_bank;
  logic                 store_write;
  logic [BEAT_BITS-1:0] store_data;
  logic                 store_restart;
  logic [BEAT_BITS-1:0] bank_head [BANKS];
  logic [BEAT_BITS-1:0] stored_beat;

  assign store_bank = store_restart ? 5'd0 : write_bank;

  // Select the read bank one-hot, which keeps the select fanout to one bank
  always_comb begin
    stored_beat = '0;
    for (int b = 0; b < BANKS; b++)
      stored_beat = stored_beat | ({BEAT_BITS{read_select[b]}} & ~bank_head[b]);
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_select <= BANKS'(1);
      read_beat   <= '0;
      write_bank  <= '0;
      write_beat  <= '0;
    end else begin
      if (beat_take && strip_end) begin
        read_select <= BANKS'(1);
        read_beat   <= '0;
      end else if (read_take) begin
        read_beat <= read_beat + 3'd1;
        if (read_beat == 3'(BANK_BEATS - 1))
          read_select <= {read_select[BANKS-2:0], read_select[BANKS-1]};
      end
      if (store_write) begin
        write_beat <= store_restart ? 3'd1 : write_beat + 3'd1;
        if (store_restart)
          write_bank <= '0;
        else if (write_beat == 3'(BANK_BEATS - 1))
          write_bank <= write_bank + 5'd1;
      end
    end
  end

  // Invert the beat at every hop: the library's flip-flops have inverted
  // outputs, so a hop then needs no inverter. The head, after 7 hops, holds
  // the inverted beat.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [BEAT_BITS-1:0] beats [BANK_BEATS];
    logic                 shift;

    assign shift        = (read_take && read_select[b]) || (store_write && (store_bank == 5'(b)));
    assign bank_head[b] = beats[BANK_BEATS - 1];

    always_ff @(posedge clk) begin
      if (shift) begin
        beats[0] <= store_data;
        for (int i = 1; i < BANK_BEATS; i++)
          beats[i] <= ~beats[i - 1];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Row assembly: a luma row is two beats, a chroma row one
  //--------------------------------------------------------------------------

  // A chroma beat goes to the right half of the stored row and the left half
  // of the new row, so the filter taps are the same as for luma.
  logic                  row_valid;
  logic                  row_luma;
  logic                  row_first_strip;
  logic                  row_drain;
  logic                  row_first;
  logic [FIELD_BITS-1:0] row_left;
  logic [6:0]            row_middle;
  logic [ROW_BITS-1:0]   row_old;
  logic [ROW_BITS-1:0]   row_new;
  logic [CHROMA_BITS-1:0] chroma_head;

  assign chroma_head = chroma_fields[row[4:2]];

  always_ff @(posedge clk) begin
    if (rst_q)
      row_valid <= 1'b0;
    else if (advance)
      row_valid <= beat_take && row_done;
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      if ((plane == 2'd0) && !half) begin
        row_old[BEAT_BITS-1:0] <= stored_beat;
        row_new[BEAT_BITS-1:0] <= in_data;
      end else if (plane == 2'd0) begin
        row_old[ROW_BITS-1:BEAT_BITS] <= stored_beat;
        row_new[ROW_BITS-1:BEAT_BITS] <= in_data;
      end else begin
        row_old[ROW_BITS-1:BEAT_BITS] <= stored_beat;
        row_new[BEAT_BITS-1:0]        <= in_data;
      end
    end
    if (beat_take && row_done) begin
      row_luma        <= plane == 2'd0;
      row_first_strip <= !draining && (strip == 9'd0);
      row_drain       <= draining;
      row_first       <= (plane == 2'd0) && (row == 6'd0);
      row_left        <= (plane == 2'd0) ? luma_fields[0][FIELD_BITS*row[2] +: FIELD_BITS]
                                         : {chroma_head[7], 1'b0, chroma_head[6:0]};
      row_middle      <= (plane == 2'd0) ? luma_fields[0][2*FIELD_BITS + 7*row[2] +: 7] : '0;
    end
  end

  //--------------------------------------------------------------------------
  // Left edge (x = 8k, or 4k for chroma) between the stored and the new row
  //--------------------------------------------------------------------------

  logic [69:0] left_p;
  logic [69:0] left_q;
  logic        left_on;
  logic [1:0]  left_length;
  logic        left_out_valid;
  logic        left_out_luma;
  logic [59:0] left_out_p;
  logic [59:0] left_out_q;
  logic [5:0]  left_write_p;
  logic [5:0]  left_write_q;
  logic [19:0] left_near_2;
  logic [39:0] left_near_3;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      left_p[SAMPLE_BITS*i +: SAMPLE_BITS] = row_old[SAMPLE_BITS*(7 - i) +: SAMPLE_BITS];
      left_q[SAMPLE_BITS*i +: SAMPLE_BITS] = row_new[SAMPLE_BITS*i +: SAMPLE_BITS];
    end
    left_on     = row_left[8] && !row_first_strip && !row_drain;
    left_length = row_luma ? row_left[7:6] : {1'b0, row_left[6]};
  end

  ppf_edge_filter #(
    .WIDE      (1'b1),
    .CARRY     (1'b0),
    .TAG_WIDTH (1)
  ) u_left (
    .clk         (clk),
    .rst         (rst_q),
    .advance     (advance),
    .sharpness   (cfg_sharpness),
    .in_valid    (row_valid),
    .in_on       (left_on),
    .in_length   (left_length),
    .in_level    (row_left[5:0]),
    .in_p        (left_p),
    .in_q        (left_q),
    .in_tag      (row_luma),
    .near_2      (left_near_2),
    .near_3      (left_near_3),
    .out_valid   (left_out_valid),
    .out_tag     (left_out_luma),
    .out_p       (left_out_p),
    .out_q       (left_out_q),
    .out_p_write (left_write_p),
    .out_q_write (left_write_q)
  );

  // Carry the rows beside the filter, inverted at every hop as in the store,
  // so that the last stage holds them true again
  logic                  pipe_valid       [ROW_STAGES];
  logic                  pipe_first_strip [ROW_STAGES];
  logic                  pipe_drain       [ROW_STAGES];
  logic                  pipe_first       [ROW_STAGES];
  logic [6:0]            pipe_middle      [ROW_STAGES];
  logic [ROW_BITS-1:0]   pipe_old         [ROW_STAGES];
  logic [ROW_BITS-1:0]   pipe_new         [ROW_STAGES];

  always_ff @(posedge clk) begin
    if (rst_q)
      for (int i = 0; i < ROW_STAGES; i++)
        pipe_valid[i] <= 1'b0;
    else if (advance) begin
      pipe_valid[0] <= row_valid;
      for (int i = 1; i < ROW_STAGES; i++)
        pipe_valid[i] <= pipe_valid[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && row_valid) begin
      pipe_first_strip[0] <= row_first_strip;
      pipe_drain[0]       <= row_drain;
      pipe_first[0]       <= row_first;
      pipe_middle[0]      <= row_middle;
      pipe_old[0]         <= ~row_old;
      pipe_new[0]         <= ~row_new;
    end
    for (int i = 1; i < ROW_STAGES; i++)
      if (advance && pipe_valid[i - 1]) begin
        pipe_first_strip[i] <= pipe_first_strip[i - 1];
        pipe_drain[i]       <= pipe_drain[i - 1];
        pipe_first[i]       <= pipe_first[i - 1];
        pipe_middle[i]      <= pipe_middle[i - 1];
        pipe_old[i]         <= ~pipe_old[i - 1];
        pipe_new[i]         <= ~pipe_new[i - 1];
      end
  end

  // Give the filter the line's near samples from the carried rows. Stage 1
  // of the carry holds the rows true and stage 2 inverted.
  assign left_near_2 = {pipe_new[1][0 +: SAMPLE_BITS], pipe_old[1][SAMPLE_BITS*7 +: SAMPLE_BITS]};
  assign left_near_3 = ~{pipe_new[2][SAMPLE_BITS +: SAMPLE_BITS], pipe_new[2][0 +: SAMPLE_BITS],
                         pipe_old[2][SAMPLE_BITS*6 +: SAMPLE_BITS], pipe_old[2][SAMPLE_BITS*7 +: SAMPLE_BITS]};

  // Merge the left-edge results
  logic [ROW_BITS-1:0] merged_old;
  logic [ROW_BITS-1:0] merged_new;

  always_comb begin
    merged_old = pipe_old[ROW_STAGES - 1];
    merged_new = pipe_new[ROW_STAGES - 1];
    for (int i = 0; i < 6; i++) begin
      if (left_out_valid && left_write_p[i])
        merged_old[SAMPLE_BITS*(7 - i) +: SAMPLE_BITS] = left_out_p[SAMPLE_BITS*i +: SAMPLE_BITS];
      if (left_out_valid && left_write_q[i])
        merged_new[SAMPLE_BITS*i +: SAMPLE_BITS] = left_out_q[SAMPLE_BITS*i +: SAMPLE_BITS];
    end
  end

  //--------------------------------------------------------------------------
  // Middle edge (x = 8k + 4) of the new row, after the left edge
  //--------------------------------------------------------------------------

  logic                  mid_valid       [MID_STAGES + 1];
  logic                  mid_luma;
  logic                  mid_first_strip;
  logic                  mid_drain       [MID_STAGES + 1];
  logic                  mid_first       [MID_STAGES + 1];
  logic [6:0]            mid_field;
  logic [BEAT_BITS-1:0]  mid_old_right;
  logic [ROW_BITS-1:0]   mid_new         [MID_STAGES + 1];

  always_ff @(posedge clk) begin
    if (rst_q)
      for (int i = 0; i <= MID_STAGES; i++)
        mid_valid[i] <= 1'b0;
    else if (advance) begin
      mid_valid[0] <= pipe_valid[ROW_STAGES - 1];
      for (int i = 1; i <= MID_STAGES; i++)
        mid_valid[i] <= mid_valid[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && pipe_valid[ROW_STAGES - 1]) begin
      mid_luma           <= left_out_luma;
      mid_first_strip    <= pipe_first_strip[ROW_STAGES - 1];
      mid_drain[0]       <= pipe_drain[ROW_STAGES - 1];
      mid_first[0]       <= pipe_first[ROW_STAGES - 1];
      mid_field          <= pipe_middle[ROW_STAGES - 1];
      mid_old_right      <= merged_old[ROW_BITS-1:BEAT_BITS];
      mid_new[0]         <= merged_new;
    end
    for (int i = 1; i <= MID_STAGES; i++)
      if (advance && mid_valid[i - 1]) begin
        mid_drain[i] <= mid_drain[i - 1];
        mid_first[i] <= mid_first[i - 1];
        mid_new[i]   <= ~mid_new[i - 1];
      end
  end

  logic [69:0] middle_p;
  logic [69:0] middle_q;
  logic        middle_out_valid;
  logic        middle_out_luma;
  logic [59:0] middle_out_p;
  logic [59:0] middle_out_q;
  logic [5:0]  middle_write_p;
  logic [5:0]  middle_write_q;

  logic [39:0] middle_near_3;

  // Take the near samples again from stage 3 of the carry, which holds the row inverted
  assign middle_near_3 = ~{mid_new[3][SAMPLE_BITS*5 +: SAMPLE_BITS], mid_new[3][SAMPLE_BITS*4 +: SAMPLE_BITS],
                           mid_new[3][SAMPLE_BITS*2 +: SAMPLE_BITS], mid_new[3][SAMPLE_BITS*3 +: SAMPLE_BITS]};

  // Only p1..q1 reach the 4-tap filter; the outer taps repeat them
  always_comb
    for (int i = 0; i < 7; i++) begin
      middle_p[SAMPLE_BITS*i +: SAMPLE_BITS] = mid_new[0][SAMPLE_BITS*((i > 1) ? 2 : 3 - i) +: SAMPLE_BITS];
      middle_q[SAMPLE_BITS*i +: SAMPLE_BITS] = mid_new[0][SAMPLE_BITS*((i > 1) ? 5 : 4 + i) +: SAMPLE_BITS];
    end

  ppf_edge_filter #(
    .WIDE      (1'b0),
    .CARRY     (1'b0),
    .TAG_WIDTH (1)
  ) u_middle (
    .clk         (clk),
    .rst         (rst_q),
    .advance     (advance),
    .sharpness   (cfg_sharpness),
    .in_valid    (mid_valid[0]),
    .in_on       (mid_field[6] && mid_luma && !mid_drain[0]),
    .in_length   (2'd0),
    .in_level    (mid_field[5:0]),
    .in_p        (middle_p),
    .in_q        (middle_q),
    .in_tag      (mid_luma),
    .near_2      ('0),
    .near_3      (middle_near_3),
    .out_valid   (middle_out_valid),
    .out_tag     (middle_out_luma),
    .out_p       (middle_out_p),
    .out_q       (middle_out_q),
    .out_p_write (middle_write_p),
    .out_q_write (middle_write_q)
  );

  // Merge the middle-edge results
  logic [ROW_BITS-1:0] final_new;

  always_comb begin
    final_new = mid_new[MID_STAGES];
    for (int i = 0; i < 2; i++) begin
      if (middle_out_valid && middle_write_p[i])
        final_new[SAMPLE_BITS*(3 - i) +: SAMPLE_BITS] = middle_out_p[SAMPLE_BITS*i +: SAMPLE_BITS];
      if (middle_out_valid && middle_write_q[i])
        final_new[SAMPLE_BITS*(4 + i) +: SAMPLE_BITS] = middle_out_q[SAMPLE_BITS*i +: SAMPLE_BITS];
    end
  end

  logic                 done_valid;
  logic                 done_luma;
  logic                 done_drain;
  logic [ROW_BITS-1:0]  done_new;

  always_ff @(posedge clk) begin
    if (rst_q)
      done_valid <= 1'b0;
    else if (advance)
      done_valid <= mid_valid[MID_STAGES];
  end

  always_ff @(posedge clk) begin
    if (advance && mid_valid[MID_STAGES]) begin
      done_luma  <= middle_out_luma;
      done_drain <= mid_drain[MID_STAGES];
      done_new   <= final_new;
    end
  end

  //--------------------------------------------------------------------------
  // Send the finished stored row and write the new row back
  //--------------------------------------------------------------------------

  // Every beat leaves 6 advances and is stored 11 advances after it arrived: a
  // luma row's left half one advance before its right half, a chroma beat
  // with the right half's timing.
  logic send_left;
  logic send_right;
  logic store_left;
  logic store_right;

  assign send_left   = pipe_valid[ROW_STAGES - 1] && left_out_luma && !pipe_first_strip[ROW_STAGES - 1];
  assign send_right  = mid_valid[0] && !mid_first_strip;
  assign push        = advance && (send_left || send_right);
  assign push_data   = send_left ? merged_old[BEAT_BITS-1:0] : mid_old_right;

  assign store_left    = mid_valid[MID_STAGES] && middle_out_luma && !mid_drain[MID_STAGES];
  assign store_right   = done_valid && !done_drain;
  assign store_write   = advance && (store_left || store_right);
  assign store_restart = store_left && mid_first[MID_STAGES];
  assign store_data    = store_left ? final_new[BEAT_BITS-1:0]
                                    : (done_luma ? done_new[ROW_BITS-1:BEAT_BITS] : done_new[BEAT_BITS-1:0]);

endmodule
