// Line-buffer controller

module ppf_linebuf (
  input  logic         clk,
  input  logic         rst,

  input  logic [8:0]   cfg_strips,
  input  logic [6:0]   cfg_sbrows,
  input  logic [6:0]   cfg_last_rows,
  input  logic         cfg_cdef_en,

  input  logic         vin_valid,
  output logic         vin_ready,
  input  logic [39:0]  vin_data,

  output logic         hin_valid,
  input  logic         hin_ready,
  output logic [39:0]  hin_data,

  input  logic         hsnoop_valid,
  input  logic [39:0]  hsnoop_data,

  input  logic         fin_valid,
  output logic         fin_ready,
  input  logic [39:0]  fin_data,

  output logic         fout_valid,
  input  logic         fout_ready,
  output logic [39:0]  fout_data,

  output logic         tap_valid,
  input  logic         tap_ready,
  output logic [559:0] tap_data
);

  localparam int LANES         = 4;
  localparam int SAMPLE_BITS   = 10;
  localparam int BEAT_BITS     = LANES * SAMPLE_BITS;
  localparam int WORD_BITS     = 12 * SAMPLE_BITS;
  localparam int LUMA_MACROS   = 8;
  localparam int CHROMA_MACROS = 5;
  localparam int TAP_BITS      = 560;

  // Trackers
  localparam int EMIT     = 0;
  localparam int READ     = 1;
  localparam int FINAL    = 2;
  localparam int SNOOP    = 3;
  localparam int TRACKERS = 4;

  // Horizontal-input phases
  localparam logic [2:0] PH_LUMA_ABOVE = 3'd0;
  localparam logic [2:0] PH_LUMA_BODY  = 3'd1;
  localparam logic [2:0] PH_CB_ABOVE   = 3'd2;
  localparam logic [2:0] PH_CB_BODY    = 3'd3;
  localparam logic [2:0] PH_CR_ABOVE   = 3'd4;
  localparam logic [2:0] PH_CR_BODY    = 3'd5;

  // Reader states
  localparam logic [1:0] RD_START = 2'd0;
  localparam logic [1:0] RD_READ  = 2'd1;
  localparam logic [1:0] RD_END   = 2'd2;

  // Register reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Derive frame constants
  logic [8:0] strips_m2;
  logic [6:0] sbrows_m2;
  logic       single_row;
  logic [6:0] first_rows;
  logic [6:0] last_rows;

  always_ff @(posedge clk) begin
    strips_m2  <= cfg_strips - 9'd2;
    sbrows_m2  <= cfg_sbrows - 7'd2;
    single_row <= cfg_sbrows == 7'd1;
    first_rows <= (cfg_sbrows == 7'd1) ? cfg_last_rows : 7'd64;
    last_rows  <= cfg_last_rows;
  end

  // Derive section lengths minus one and first held beats
  logic [7:0] body_first_m1;
  logic [7:0] body_last_m1;
  logic [4:0] cbody_first_m1;
  logic [4:0] cbody_last_m1;
  logic [7:0] lsec_first_m1;
  logic [7:0] lsec_last_m1;
  logic [5:0] csec_first_m1;
  logic [5:0] csec_last_m1;
  logic [7:0] lhold_first;
  logic [7:0] lhold_last;
  logic [5:0] chold_first;
  logic [5:0] chold_last;

  // The chroma body lengths drop bit 6, so 64 rows give 0 - 1 = 31
  always_ff @(posedge clk) begin
    body_first_m1  <= {first_rows, 1'b0} - 8'd1;
    body_last_m1   <= {last_rows, 1'b0} - 8'd1;
    cbody_first_m1 <= first_rows[5:1] - 5'd1;
    cbody_last_m1  <= last_rows[5:1] - 5'd1;
    lsec_first_m1  <= {first_rows, 1'b0} - 8'd1;
    lsec_last_m1   <= {last_rows, 1'b0} + 8'd7;
    csec_first_m1  <= first_rows[6:1] - 6'd1;
    csec_last_m1   <= last_rows[6:1] + 6'd1;
    lhold_first    <= {first_rows, 1'b0} - 8'd8;
    lhold_last     <= {last_rows, 1'b0};
    chold_first    <= first_rows[6:1] - 6'd2;
    chold_last     <= last_rows[6:1];
  end

  // Frame position of each tracker
  logic [6:0] pos_row        [TRACKERS];
  logic [8:0] pos_strip      [TRACKERS];
  logic [1:0] pos_third      [TRACKERS];
  logic [7:0] pos_group      [TRACKERS];
  logic [2:0] pos_group_mod5 [TRACKERS];
  logic [4:0] pos_group_div5 [TRACKERS];
  logic [TRACKERS-1:0] pos_first_row;
  logic [TRACKERS-1:0] pos_last_row;
  logic [TRACKERS-1:0] pos_flush_row;
  logic [TRACKERS-1:0] pos_last_strip;
  logic [TRACKERS-1:0] pos_advance;
  logic [TRACKERS-1:0] pos_frame_end;
  logic [TRACKERS-1:0] row_last;

  // Row 0 takes its last-row flag from the live configuration, which can
  // change between frames after the trackers have wrapped.
  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      row_last[t]      = pos_first_row[t] ? single_row : pos_last_row[t];
      pos_frame_end[t] = pos_advance[t] && pos_last_strip[t] && pos_flush_row[t];
    end
  end

  // Advance a tracker by one strip
  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKERS; t++) begin
      if (rst_q) begin
        pos_row[t]        <= '0;
        pos_strip[t]      <= '0;
        pos_third[t]      <= '0;
        pos_group[t]      <= '0;
        pos_group_mod5[t] <= '0;
        pos_group_div5[t] <= '0;
        pos_first_row[t]  <= 1'b1;
        pos_last_row[t]   <= 1'b0;
        pos_flush_row[t]  <= 1'b0;
        pos_last_strip[t] <= 1'b0;
      end else if (pos_advance[t]) begin
        if (!pos_last_strip[t]) begin
          pos_strip[t]      <= pos_strip[t] + 9'd1;
          pos_last_strip[t] <= pos_strip[t] == strips_m2;
          if (pos_third[t] == 2'd2) begin
            pos_third[t] <= 2'd0;
            pos_group[t] <= pos_group[t] + 8'd1;
            if (pos_group_mod5[t] == 3'd4) begin
              pos_group_mod5[t] <= 3'd0;
              pos_group_div5[t] <= pos_group_div5[t] + 5'd1;
            end else begin
              pos_group_mod5[t] <= pos_group_mod5[t] + 3'd1;
            end
          end else begin
            pos_third[t] <= pos_third[t] + 2'd1;
          end
        end else begin
          pos_strip[t]      <= '0;
          pos_third[t]      <= '0;
          pos_group[t]      <= '0;
          pos_group_mod5[t] <= '0;
          pos_group_div5[t] <= '0;
          pos_last_strip[t] <= 1'b0;
          if (pos_flush_row[t]) begin
            pos_row[t]       <= '0;
            pos_first_row[t] <= 1'b1;
            pos_last_row[t]  <= 1'b0;
            pos_flush_row[t] <= 1'b0;
          end else begin
            pos_row[t]       <= pos_row[t] + 7'd1;
            pos_first_row[t] <= 1'b0;
            pos_last_row[t]  <= pos_row[t] == sbrows_m2;
            pos_flush_row[t] <= row_last[t];
          end
        end
      end
    end
  end

  // Emit the horizontal input
  logic [2:0]  emit_phase;
  logic [7:0]  emit_count;
  logic        emit_above;
  logic [7:0]  emit_len_m1;
  logic [7:0]  emit_len_next;
  logic [7:0]  emit_body_m1;
  logic [4:0]  emit_cbody_m1;
  logic        emit_phase_end;
  logic        emit_source_valid;
  logic        emit_fire;
  logic [2:0]  emit_next_start;
  logic [39:0] emit_data;

  logic [319:0] bnd_luma;
  logic [159:0] bnd_chroma;
  logic         bnd_busy;
  logic         bnd_ready;

  logic [TAP_BITS-1:0] tap_fill;
  logic [TAP_BITS-1:0] tap_out_n;
  logic [1:0]          tap_fills;
  logic                tap_fill_done;
  logic                tap_out_full;
  logic                tap_pop;
  logic                tap_move_now;
  logic                tap_move_held;

  logic [39:0] hq_head;
  logic [39:0] hq_tail;
  logic [1:0]  hq_count;
  logic        hq_full;
  logic        hq_pop;

  assign emit_above = (emit_phase == PH_LUMA_ABOVE) || (emit_phase == PH_CB_ABOVE) ||
                      (emit_phase == PH_CR_ABOVE);

  // Select phase length; the register lags a phase change by one cycle,
  // which is safe because every phase is at least two beats long
  always_comb begin
    if (pos_first_row[EMIT]) begin
      emit_body_m1  = body_first_m1;
      emit_cbody_m1 = cbody_first_m1;
    end else if (pos_last_row[EMIT]) begin
      emit_body_m1  = body_last_m1;
      emit_cbody_m1 = cbody_last_m1;
    end else begin
      emit_body_m1  = 8'd127;
      emit_cbody_m1 = 5'd31;
    end
    case (emit_phase)
      PH_LUMA_ABOVE: emit_len_next = 8'd7;
      PH_LUMA_BODY:  emit_len_next = emit_body_m1;
      PH_CB_ABOVE:   emit_len_next = 8'd1;
      PH_CR_ABOVE:   emit_len_next = 8'd1;
      default:       emit_len_next = {3'd0, emit_cbody_m1};
    endcase
  end

  always_ff @(posedge clk) begin
    emit_len_m1 <= emit_len_next;
  end

  assign emit_phase_end    = emit_count == emit_len_m1;
  assign emit_source_valid = emit_above ? bnd_ready : vin_valid;
  assign emit_fire         = !rst_q && !hq_full && emit_source_valid;
  assign vin_ready         = !rst_q && !hq_full && !emit_above;

  // Pick the source beat
  logic [7:0] emit_lsel;
  logic [3:0] emit_csel;
  logic       emit_vsel;

  always_comb begin
    emit_data = vin_data & {BEAT_BITS{emit_vsel}};
    for (int b = 0; b < 8; b++) begin
      emit_data = emit_data | (bnd_luma[b * BEAT_BITS +: BEAT_BITS] & {BEAT_BITS{emit_lsel[b]}});
    end
    for (int b = 0; b < 4; b++) begin
      emit_data = emit_data | (bnd_chroma[b * BEAT_BITS +: BEAT_BITS] & {BEAT_BITS{emit_csel[b]}});
    end
  end

  // Start the next strip with its above rows unless it is in row 0
  assign emit_next_start = (pos_last_strip[EMIT] ? !pos_flush_row[EMIT] : !pos_first_row[EMIT]) ?
                           PH_LUMA_ABOVE : PH_LUMA_BODY;

  assign pos_advance[EMIT] = emit_fire && emit_phase_end &&
                             ((emit_phase == PH_CR_BODY) ||
                              ((emit_phase == PH_CR_ABOVE) && pos_flush_row[EMIT]));

  // Step through the phases
  logic [2:0] emit_phase_next;
  logic [7:0] emit_count_next;

  always_comb begin
    emit_phase_next = emit_phase;
    emit_count_next = emit_count;
    if (rst_q) begin
      emit_phase_next = PH_LUMA_BODY;
      emit_count_next = '0;
    end else if (emit_fire) begin
      if (!emit_phase_end) begin
        emit_count_next = emit_count + 8'd1;
      end else begin
        emit_count_next = '0;
        case (emit_phase)
          PH_LUMA_ABOVE: emit_phase_next = pos_flush_row[EMIT] ? PH_CB_ABOVE : PH_LUMA_BODY;
          PH_LUMA_BODY:  emit_phase_next = pos_first_row[EMIT] ? PH_CB_BODY : PH_CB_ABOVE;
          PH_CB_ABOVE:   emit_phase_next = pos_flush_row[EMIT] ? PH_CR_ABOVE : PH_CB_BODY;
          PH_CB_BODY:    emit_phase_next = pos_first_row[EMIT] ? PH_CR_BODY : PH_CR_ABOVE;
          PH_CR_ABOVE:   emit_phase_next = pos_flush_row[EMIT] ? emit_next_start : PH_CR_BODY;
          default:       emit_phase_next = emit_next_start;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    emit_phase <= emit_phase_next;
    emit_count <= emit_count_next;
  end

  // Register the beat selects with the phase
  // They are decoded from the next phase and count, because each one fans out
  // across the whole beat and leaves no time for a decoder in front of the queue.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      emit_lsel[b] <= emit_phase_next == PH_LUMA_ABOVE && emit_count_next[2:0] == 3'(b);
    end
    for (int b = 0; b < 2; b++) begin
      emit_csel[b]     <= emit_phase_next == PH_CB_ABOVE && emit_count_next[0] == 1'(b);
      emit_csel[b + 2] <= emit_phase_next == PH_CR_ABOVE && emit_count_next[0] == 1'(b);
    end
    emit_vsel <= (emit_phase_next != PH_LUMA_ABOVE) && (emit_phase_next != PH_CB_ABOVE) &&
                 (emit_phase_next != PH_CR_ABOVE);
  end

  // Queue the horizontal input
  assign hq_full   = hq_count[1];
  assign hin_valid = hq_count != 2'd0;
  assign hin_data  = hq_head;
  assign hq_pop    = hin_valid && hin_ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      hq_count <= '0;
    end else begin
      hq_count <= hq_count + {1'b0, emit_fire} - {1'b0, hq_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (hq_pop && hq_count == 2'd2) begin
      hq_head <= hq_tail;
    end else if (emit_fire && (hq_count == 2'd0 || hq_pop)) begin
      hq_head <= emit_data;
    end
    if (emit_fire && hq_count == 2'd1 && !hq_pop) begin
      hq_tail <= emit_data;
    end
  end

  // Pass the final stream and keep its last rows
  logic [1:0] fin_plane;
  logic [7:0] fin_count;
  logic [7:0] fin_len_m1;
  logic [7:0] fin_lhold;
  logic [5:0] fin_chold;
  logic       fin_fire;
  logic       fin_held;
  logic       fin_sec_end;
  logic       fin_trigger;

  logic [39:0] fq_head;
  logic [39:0] fq_tail;
  logic [1:0]  fq_count;
  logic        fq_full;
  logic        fq_push;
  logic        fq_pop;

  // Register the final stream where it enters the line buffer. Its valid
  // comes from the deringer or the horizontal pass in another part of the
  // core and decodes the deringed-row write enables, which gate the clocks of
  // the dr_luma and dr_chroma banks, so it starts here from a flop. The stage
  // holds one beat and passes one beat a cycle: it takes a beat when it is
  // empty or when its beat leaves in the same cycle.
  logic        fr_valid;
  logic [39:0] fr_data;
  logic        fin_take;

  assign fin_ready = !rst_q && (!fr_valid || !fq_full);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fr_valid <= 1'b0;
    end else if (fin_ready) begin
      fr_valid <= fin_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fin_valid && fin_ready) begin
      fr_data <= fin_data;
    end
  end

  // Select section length and first held beat; the registers lag a change
  // by one cycle, which is safe because every section is at least two beats
  // long and no section holds its first beat
  always_ff @(posedge clk) begin
    fin_lhold <= pos_first_row[FINAL] ? lhold_first : (pos_last_row[FINAL] ? lhold_last : 8'd128);
    fin_chold <= pos_first_row[FINAL] ? chold_first : (pos_last_row[FINAL] ? chold_last : 6'd32);
    if (pos_flush_row[FINAL]) begin
      fin_len_m1 <= (fin_plane == 2'd0) ? 8'd7 : 8'd1;
    end else if (pos_first_row[FINAL]) begin
      fin_len_m1 <= (fin_plane == 2'd0) ? lsec_first_m1 : {2'd0, csec_first_m1};
    end else if (pos_last_row[FINAL]) begin
      fin_len_m1 <= (fin_plane == 2'd0) ? lsec_last_m1 : {2'd0, csec_last_m1};
    end else begin
      fin_len_m1 <= (fin_plane == 2'd0) ? 8'd135 : 8'd33;
    end
  end

  assign fin_fire    = fr_valid && fin_take;
  assign fin_sec_end = fin_count == fin_len_m1;
  assign fin_held    = !pos_flush_row[FINAL] &&
                       ((fin_plane == 2'd0) ? (fin_count >= fin_lhold) : (fin_count[5:0] >= fin_chold));
  assign fin_trigger = fin_fire && fin_held && fin_sec_end &&
                       ((pos_third[FINAL] == 2'd2) || pos_last_strip[FINAL]);
  assign fin_take    = !rst_q && !fq_full;
  assign pos_advance[FINAL] = fin_fire && fin_sec_end && (fin_plane == 2'd2);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fin_plane <= '0;
      fin_count <= '0;
    end else if (fin_fire) begin
      if (!fin_sec_end) begin
        fin_count <= fin_count + 8'd1;
      end else begin
        fin_count <= '0;
        fin_plane <= (fin_plane == 2'd2) ? 2'd0 : fin_plane + 2'd1;
      end
    end
  end

  // Queue the final output
  assign fq_push    = fin_fire && !fin_held;
  assign fq_full    = fq_count[1];
  assign fout_valid = fq_count != 2'd0;
  assign fout_data  = fq_head;
  assign fq_pop     = fout_valid && fout_ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fq_count <= '0;
    end else begin
      fq_count <= fq_count + {1'b0, fq_push} - {1'b0, fq_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fq_pop && fq_count == 2'd2) begin
      fq_head <= fq_tail;
    end else if (fq_push && (fq_count == 2'd0 || fq_pop)) begin
      fq_head <= fr_data;
    end
    if (fq_push && fq_count == 2'd1 && !fq_pop) begin
      fq_tail <= fr_data;
    end
  end

  // Collect deringed rows of three strips
  // The first strip of a group clears the columns of the other two, so a
  // short last group leaves zeros past its end
  logic [959:0]          dr_luma;
  logic [479:0]          dr_chroma;
  logic                  dr_luma_we;
  logic                  dr_chroma_we;
  logic                  dr_first;
  logic [BEAT_BITS-1:0]  dr_later_data;

  assign dr_luma_we    = fin_fire && fin_held && fin_plane == 2'd0;
  assign dr_chroma_we  = fin_fire && fin_held && fin_plane != 2'd0;
  assign dr_first      = pos_third[FINAL] == 2'd0;
  assign dr_later_data = dr_first ? '0 : fr_data;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 2; c++) begin
        if (dr_luma_we && fin_count[2:1] == 2'(r) && dr_first && fin_count[0] == 1'(c)) begin
          dr_luma[r * 240 + c * BEAT_BITS +: BEAT_BITS] <= fr_data;
        end
      end
      for (int c = 2; c < 6; c++) begin
        if (dr_luma_we && fin_count[2:1] == 2'(r) &&
            ({pos_third[FINAL], fin_count[0]} == 3'(c) || (dr_first && !fin_count[0]))) begin
          dr_luma[r * 240 + c * BEAT_BITS +: BEAT_BITS] <= dr_later_data;
        end
      end
      if (dr_chroma_we && {fin_plane[1], fin_count[0]} == 2'(r) && dr_first) begin
        dr_chroma[r * 120 +: BEAT_BITS] <= fr_data;
      end
      for (int c = 1; c < 3; c++) begin
        if (dr_chroma_we && {fin_plane[1], fin_count[0]} == 2'(r) && (pos_third[FINAL] == 2'(c) || dr_first)) begin
          dr_chroma[r * 120 + c * BEAT_BITS +: BEAT_BITS] <= dr_later_data;
        end
      end
    end
  end

  // Keep the deblocked last rows
  logic [1:0] snoop_plane;
  logic [7:0] snoop_count;
  logic [7:0] snoop_len_m1;
  logic [7:0] snoop_lhold;
  logic [5:0] snoop_chold;
  logic       snoop_fire;
  logic       snoop_held;
  logic       snoop_store;
  logic       snoop_sec_end;
  logic       snoop_group_end;

  // Select section length and first held beat, registered as above
  always_ff @(posedge clk) begin
    snoop_lhold <= pos_first_row[SNOOP] ? lhold_first : (pos_last_row[SNOOP] ? lhold_last : 8'd128);
    snoop_chold <= pos_first_row[SNOOP] ? chold_first : (pos_last_row[SNOOP] ? chold_last : 6'd32);
    if (pos_flush_row[SNOOP]) begin
      snoop_len_m1 <= (snoop_plane == 2'd0) ? 8'd7 : 8'd1;
    end else if (pos_first_row[SNOOP]) begin
      snoop_len_m1 <= (snoop_plane == 2'd0) ? lsec_first_m1 : {2'd0, csec_first_m1};
    end else if (pos_last_row[SNOOP]) begin
      snoop_len_m1 <= (snoop_plane == 2'd0) ? lsec_last_m1 : {2'd0, csec_last_m1};
    end else begin
      snoop_len_m1 <= (snoop_plane == 2'd0) ? 8'd135 : 8'd33;
    end
  end

  // Keep only the last two rows of each plane, and none of the last
  // superblock row, which no deringer reads from above.
  assign snoop_fire      = hsnoop_valid && !rst_q;
  assign snoop_sec_end   = snoop_count == snoop_len_m1;
  assign snoop_held      = !pos_flush_row[SNOOP] &&
                           ((snoop_plane == 2'd0) ? ((snoop_count >= snoop_lhold) && snoop_count[2]) :
                                                    (snoop_count[5:0] >= snoop_chold));
  assign snoop_store     = cfg_cdef_en && !row_last[SNOOP];
  assign snoop_group_end = snoop_fire && snoop_held && snoop_sec_end &&
                           ((pos_third[SNOOP] == 2'd2) || pos_last_strip[SNOOP]);
  assign pos_advance[SNOOP] = snoop_fire && snoop_sec_end && (snoop_plane == 2'd2);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      snoop_plane <= '0;
      snoop_count <= '0;
    end else if (snoop_fire) begin
      if (!snoop_sec_end) begin
        snoop_count <= snoop_count + 8'd1;
      end else begin
        snoop_count <= '0;
        snoop_plane <= (snoop_plane == 2'd2) ? 2'd0 : snoop_plane + 2'd1;
      end
    end
  end

  // Collect deblocked rows of three strips
  // Clear the later columns as above
  logic [479:0]          db_luma;
  logic [479:0]          db_chroma;
  logic                  db_luma_we;
  logic                  db_chroma_we;
  logic                  db_first;
  logic [BEAT_BITS-1:0]  db_later_data;

  assign db_luma_we    = snoop_fire && snoop_held && snoop_store && snoop_plane == 2'd0;
  assign db_chroma_we  = snoop_fire && snoop_held && snoop_store && snoop_plane != 2'd0;
  assign db_first      = pos_third[SNOOP] == 2'd0;
  assign db_later_data = db_first ? '0 : hsnoop_data;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 2; c++) begin
        if (db_luma_we && snoop_count[1] == 1'(r) && db_first && snoop_count[0] == 1'(c)) begin
          db_luma[r * 240 + c * BEAT_BITS +: BEAT_BITS] <= hsnoop_data;
        end
      end
      for (int c = 2; c < 6; c++) begin
        if (db_luma_we && snoop_count[1] == 1'(r) &&
            ({pos_third[SNOOP], snoop_count[0]} == 3'(c) || (db_first && !snoop_count[0]))) begin
          db_luma[r * 240 + c * BEAT_BITS +: BEAT_BITS] <= db_later_data;
        end
      end
    end
    for (int r = 0; r < 4; r++) begin
      if (db_chroma_we && {snoop_plane[1], snoop_count[0]} == 2'(r) && db_first) begin
        db_chroma[r * 120 +: BEAT_BITS] <= hsnoop_data;
      end
      for (int c = 1; c < 3; c++) begin
        if (db_chroma_we && {snoop_plane[1], snoop_count[0]} == 2'(r) && (pos_third[SNOOP] == 2'(c) || db_first)) begin
          db_chroma[r * 120 + c * BEAT_BITS +: BEAT_BITS] <= db_later_data;
        end
      end
    end
  end

  // Write deringed rows to luma rows 0 to 3 and chroma rows 0 and 1
  logic       dw_valid;
  logic [1:0] dw_part;
  logic [1:0] dw_step;
  logic [6:0] dw_row;
  logic [8:0] dw_strip;
  logic       dw_row_end;
  logic [3:0] dw_pair;
  logic [4:0] dw_cmask;
  logic [7:0] dw_laddr;
  logic [4:0] dw_cq;
  logic       dw_last_step;
  logic [6:0] dw_done_row;
  logic [7:0] dw_done_group;
  logic       dw_valid_next;
  logic [1:0] dw_part_next;
  logic [1:0] dw_step_next;

  assign dw_last_step = (dw_part == 2'd0) ? (dw_step == 2'd3) : (dw_step == 2'd1);

  // Step through the write job
  always_comb begin
    dw_valid_next = dw_valid;
    dw_part_next  = dw_part;
    dw_step_next  = dw_step;
    if (rst_q) begin
      dw_valid_next = 1'b0;
    end else if (fin_trigger) begin
      dw_valid_next = 1'b1;
    end else if (dw_valid && dw_last_step) begin
      dw_valid_next = 1'b0;
    end
    if (fin_trigger) begin
      dw_part_next = fin_plane;
      dw_step_next = '0;
    end else if (dw_valid) begin
      dw_step_next = dw_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    dw_valid <= dw_valid_next;
    dw_part  <= dw_part_next;
    dw_step  <= dw_step_next;
  end

  always_ff @(posedge clk) begin
    if (fin_trigger) begin
      dw_row     <= pos_row[FINAL];
      dw_strip   <= pos_strip[FINAL];
      dw_row_end <= pos_last_strip[FINAL];
      dw_pair    <= 4'b0001 << pos_group[FINAL][1:0];
      dw_cmask   <= 5'b00001 << pos_group_mod5[FINAL];
      dw_laddr   <= {2'd0, pos_group[FINAL][7:2]};
      dw_cq      <= pos_group_div5[FINAL];
    end else if (dw_valid) begin
      dw_laddr <= dw_laddr + 8'd40;
    end
  end

  // Count finished groups for the read interlock
  always_ff @(posedge clk) begin
    if (rst_q || pos_frame_end[FINAL]) begin
      dw_done_row   <= '0;
      dw_done_group <= '0;
    end else if (dw_valid && dw_last_step && dw_part == 2'd2) begin
      if (dw_row_end) begin
        dw_done_row   <= dw_done_row + 7'd1;
        dw_done_group <= '0;
      end else begin
        dw_done_group <= dw_done_group + 8'd1;
      end
    end
  end

  // Write deblocked rows to luma rows 4 and 5 and chroma rows 2 and 3
  logic       bw_valid;
  logic       bw_go;
  logic [1:0] bw_part;
  logic [1:0] bw_step;
  logic [6:0] bw_row;
  logic [8:0] bw_strip;
  logic       bw_row_end;
  logic [3:0] bw_pair;
  logic [4:0] bw_cmask;
  logic [7:0] bw_laddr;
  logic [4:0] bw_cq;
  logic       bw_last_step;
  logic       bw_trigger;
  logic       bw_skip_done;
  logic [6:0] bw_done_row;
  logic [7:0] bw_done_group;
  logic       bw_valid_next;
  logic [1:0] bw_part_next;
  logic [1:0] bw_step_next;

  assign bw_trigger   = snoop_group_end && snoop_store;
  assign bw_skip_done = snoop_group_end && !snoop_store && (snoop_plane == 2'd2);
  assign bw_last_step = bw_step == 2'd1;
  assign bw_go        = bw_valid && !dw_valid;

  // Step through the write job; deringed writes go first
  always_comb begin
    bw_valid_next = bw_valid;
    bw_part_next  = bw_part;
    bw_step_next  = bw_step;
    if (rst_q) begin
      bw_valid_next = 1'b0;
    end else if (bw_trigger) begin
      bw_valid_next = 1'b1;
    end else if (bw_go && bw_last_step) begin
      bw_valid_next = 1'b0;
    end
    if (bw_trigger) begin
      bw_part_next = snoop_plane;
      bw_step_next = '0;
    end else if (bw_go) begin
      bw_step_next = bw_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    bw_valid <= bw_valid_next;
    bw_part  <= bw_part_next;
    bw_step  <= bw_step_next;
  end

  always_ff @(posedge clk) begin
    if (bw_trigger) begin
      bw_row     <= pos_row[SNOOP];
      bw_strip   <= pos_strip[SNOOP];
      bw_row_end <= pos_last_strip[SNOOP];
      bw_pair    <= 4'b0001 << pos_group[SNOOP][1:0];
      bw_cmask   <= 5'b00001 << pos_group_mod5[SNOOP];
      bw_laddr   <= {2'd0, pos_group[SNOOP][7:2]} + 8'd160;
      bw_cq      <= pos_group_div5[SNOOP];
    end else if (bw_go) begin
      bw_laddr <= bw_laddr + 8'd40;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q || pos_frame_end[SNOOP]) begin
      bw_done_row   <= '0;
      bw_done_group <= '0;
    end else if ((bw_go && bw_last_step && bw_part == 2'd2) || bw_skip_done) begin
      if (bw_skip_done ? pos_last_strip[SNOOP] : bw_row_end) begin
        bw_done_row   <= bw_done_row + 7'd1;
        bw_done_group <= '0;
      end else begin
        bw_done_group <= bw_done_group + 8'd1;
      end
    end
  end

  // Register the row selects of the next write
  // Each select fans out across a whole write word, so it is decoded from the
  // write jobs' next state and registered. Every 40-bit group of a word has
  // its own copy, which the keep attribute holds apart in synthesis.
  localparam int LUMA_GROUPS   = 6;
  localparam int CHROMA_GROUPS = 3;

  logic                          bw_go_next;
  logic [3:0]                    dw_lsel_next;
  logic [3:0]                    dw_csel_next;
  logic [1:0]                    bw_lsel_next;
  logic [3:0]                    bw_csel_next;
  logic [LUMA_GROUPS-1:0][5:0]   write_lsel;
  logic [CHROMA_GROUPS-1:0][7:0] write_csel;
  logic [1:0]                    write_lload;
  logic                          write_cload;
  logic [239:0]                  write_lrow;
  logic [119:0]                  write_cword;

  assign bw_go_next = bw_valid_next && !dw_valid_next;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      dw_lsel_next[r] = dw_valid_next && dw_part_next == 2'd0 && dw_step_next == 2'(r);
      dw_csel_next[r] = dw_valid_next && dw_part_next != 2'd0 && {dw_part_next[1], dw_step_next[0]} == 2'(r);
      bw_csel_next[r] = bw_go_next && bw_part_next != 2'd0 && {bw_part_next[1], bw_step_next[0]} == 2'(r);
    end
    for (int r = 0; r < 2; r++) begin
      bw_lsel_next[r] = bw_go_next && bw_part_next == 2'd0 && bw_step_next[0] == 1'(r);
    end
  end

  for (genvar g = 0; g < LUMA_GROUPS; g++) begin : g_write_lsel
    (* keep *)
    always_ff @(posedge clk) begin
      write_lsel[g] <= {bw_lsel_next, dw_lsel_next};
    end
  end

  for (genvar g = 0; g < CHROMA_GROUPS; g++) begin : g_write_csel
    (* keep *)
    always_ff @(posedge clk) begin
      write_csel[g] <= {bw_csel_next, dw_csel_next};
    end
  end

  // Register one load enable for each write word
  for (genvar w = 0; w < 2; w++) begin : g_write_lload
    (* keep *)
    always_ff @(posedge clk) begin
      write_lload[w] <= (dw_lsel_next != 4'd0) || (bw_lsel_next != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    write_cload <= (dw_csel_next != 4'd0) || (bw_csel_next != 4'd0);
  end

  // Select the rows to write
  always_comb begin
    write_lrow  = '0;
    write_cword = '0;
    for (int g = 0; g < LUMA_GROUPS; g++) begin
      for (int r = 0; r < 4; r++) begin
        write_lrow[g * BEAT_BITS +: BEAT_BITS] = write_lrow[g * BEAT_BITS +: BEAT_BITS] |
            (dr_luma[r * 240 + g * BEAT_BITS +: BEAT_BITS] & {BEAT_BITS{write_lsel[g][r]}});
      end
      for (int r = 0; r < 2; r++) begin
        write_lrow[g * BEAT_BITS +: BEAT_BITS] = write_lrow[g * BEAT_BITS +: BEAT_BITS] |
            (db_luma[r * 240 + g * BEAT_BITS +: BEAT_BITS] & {BEAT_BITS{write_lsel[g][r + 4]}});
      end
    end
    for (int g = 0; g < CHROMA_GROUPS; g++) begin
      for (int r = 0; r < 4; r++) begin
        write_cword[g * BEAT_BITS +: BEAT_BITS] = write_cword[g * BEAT_BITS +: BEAT_BITS] |
            (dr_chroma[r * 120 + g * BEAT_BITS +: BEAT_BITS] & {BEAT_BITS{write_csel[g][r]}}) |
            (db_chroma[r * 120 + g * BEAT_BITS +: BEAT_BITS] & {BEAT_BITS{write_csel[g][r + 4]}});
      end
    end
  end

  // Read the rows above each strip
  logic [1:0] rd_state;
  logic [2:0] rd_step;
  logic       rd_taps;
  logic       rd_third0;
  logic       rd_third2;
  logic       rd_last;
  logic       rd_first_strip;
  logic [3:0] rd_even_pair;
  logic [3:0] rd_odd_pair;
  logic [7:0] rd_even_addr;
  logic [7:0] rd_odd_addr;
  logic [4:0] rd_cg;
  logic [4:0] rd_cg1;
  logic [4:0] rd_cq;
  logic [4:0] rd_cq1;
  logic       rd_final_done;
  logic       rd_snoop_done;
  logic       frame_live;

  logic       rd_need_taps;
  logic [7:0] rd_even_group;
  logic [7:0] rd_tap_group;
  logic       rd_lock_deringed;
  logic       rd_lock_deblocked;
  logic       rd_start;
  logic       rd_settled;
  logic       rd_lock;
  logic       rd_go;
  logic       rd_step_last;
  logic       rd_even_en;
  logic       rd_odd_en;
  logic       rd_g1_en;
  logic [3:0] rd_even_req;
  logic [3:0] rd_odd_req;
  logic [4:0] rd_cg1_req;
  logic [4:0] rd_chroma_req;

  assign rd_need_taps  = cfg_cdef_en && !pos_flush_row[READ];
  assign rd_even_group = pos_group[READ] + {7'd0, pos_third[READ] == 2'd2};
  assign rd_tap_group  = (pos_third[READ] == 2'd2 && !pos_last_strip[READ]) ? rd_even_group :
                                                                               pos_group[READ];

  // Wait for the previous superblock row's writes of these words
  assign rd_lock_deringed  = (dw_done_row >= pos_row[READ]) ||
                             ((dw_done_row + 7'd1 == pos_row[READ]) && (dw_done_group > pos_group[READ]));
  assign rd_lock_deblocked = (bw_done_row >= pos_row[READ]) ||
                             ((bw_done_row + 7'd1 == pos_row[READ]) && (bw_done_group > rd_tap_group));

  // Register the interlock; the reader starts only after a cycle at the same
  // strip, and a stale result is safe because the write counts only grow
  always_ff @(posedge clk) begin
    if (rst_q) begin
      rd_settled <= 1'b0;
    end else begin
      rd_settled <= (rd_state == RD_START) && !pos_advance[READ] && !rd_start;
    end
    rd_lock <= rd_lock_deringed && (!rd_need_taps || rd_lock_deblocked);
  end

  assign rd_start = !rst_q && (rd_state == RD_START) && rd_settled && rd_lock &&
                    !pos_first_row[READ] && !bnd_busy &&
                    (!rd_need_taps || tap_fills == 2'd0 || (tap_fills == 2'd1 && !tap_out_full));

  assign rd_go        = !rst_q && (rd_state == RD_READ) && !dw_valid && !bw_valid;
  assign rd_step_last = rd_step == (rd_taps ? 3'd7 : 3'd3);

  // Row 0 has nothing to read; the reader passes it only once the frame has
  // started, because the configuration may still change before that.
  assign pos_advance[READ] = (!rst_q && (rd_state == RD_START) && pos_first_row[READ] && frame_live) ||
                             (rd_go && rd_step_last);

  always_ff @(posedge clk) begin
    if (rst_q || pos_frame_end[EMIT]) begin
      frame_live <= 1'b0;
    end else if (emit_fire) begin
      frame_live <= 1'b1;
    end
  end

  // Select words per step
  // Steps 0 to 3 read the boundary rows, steps 4 and 5 the luma tap rows and
  // steps 4 to 7 the chroma tap rows.
  assign rd_even_en = rd_step[2] ? (!rd_step[1] && (!rd_third2 || !rd_last)) : !rd_third2;
  assign rd_odd_en  = !(rd_step[2] && rd_step[1]) && !rd_third0;
  assign rd_g1_en   = rd_step[2] && rd_third2 && !rd_last;

  assign rd_even_req   = rd_go && rd_even_en ? rd_even_pair : 4'd0;
  assign rd_odd_req    = rd_go && rd_odd_en ? rd_odd_pair : 4'd0;
  assign rd_cg1_req    = rd_go && rd_g1_en ? rd_cg1 : 5'd0;
  assign rd_chroma_req = (rd_go ? rd_cg : 5'd0) | rd_cg1_req;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rd_state      <= RD_START;
      rd_final_done <= 1'b0;
      rd_snoop_done <= 1'b0;
    end else begin
      case (rd_state)
        RD_START: begin
          if (rd_start) begin
            rd_state <= RD_READ;
          end
        end
        RD_READ: begin
          if (rd_go && rd_step_last) begin
            rd_state <= pos_frame_end[READ] ? RD_END : RD_START;
          end
        end
        default: begin
          if (rd_final_done && rd_snoop_done) begin
            rd_state <= RD_START;
          end
        end
      endcase
      if (rd_state == RD_END && rd_final_done && rd_snoop_done) begin
        rd_final_done <= 1'b0;
        rd_snoop_done <= 1'b0;
      end else begin
        rd_final_done <= rd_final_done || pos_frame_end[FINAL];
        rd_snoop_done <= rd_snoop_done || pos_frame_end[SNOOP];
      end
    end
  end

  // Latch the words of a strip
  always_ff @(posedge clk) begin
    if (rd_start) begin
      rd_step        <= '0;
      rd_taps        <= rd_need_taps;
      rd_third0      <= pos_third[READ] == 2'd0;
      rd_third2      <= pos_third[READ] == 2'd2;
      rd_last        <= pos_last_strip[READ];
      rd_first_strip <= pos_strip[READ] == 9'd0;
      rd_even_pair   <= 4'b0001 << rd_even_group[1:0];
      rd_odd_pair    <= 4'b0001 << pos_group[READ][1:0];
      rd_even_addr   <= {2'd0, rd_even_group[7:2]};
      rd_odd_addr    <= {2'd0, pos_group[READ][7:2]};
      rd_cg          <= 5'b00001 << pos_group_mod5[READ];
      rd_cg1         <= (pos_group_mod5[READ] == 3'd4) ? 5'b00001 : (5'b00010 << pos_group_mod5[READ]);
      rd_cq          <= pos_group_div5[READ];
      rd_cq1         <= pos_group_div5[READ] + {4'd0, pos_group_mod5[READ] == 3'd4};
    end else if (rd_go) begin
      rd_step      <= rd_step + 3'd1;
      rd_even_addr <= rd_even_addr + 8'd40;
      rd_odd_addr  <= rd_odd_addr + 8'd40;
    end
  end

  // Drive the macros
  logic [LUMA_MACROS-1:0]   lm_ce;
  logic [LUMA_MACROS-1:0]   lm_we;
  logic [7:0]               lm_addr  [LUMA_MACROS];
  logic [127:0]             lm_rdata [LUMA_MACROS];

  logic [CHROMA_MACROS-1:0] cm_ce;
  logic [CHROMA_MACROS-1:0] cm_we;
  logic [7:0]               cm_addr  [CHROMA_MACROS];
  logic [127:0]             cm_rdata [CHROMA_MACROS];
  logic [WORD_BITS-1:0]     lm_wdata_even;
  logic [WORD_BITS-1:0]     lm_wdata_odd;
  logic [WORD_BITS-1:0]     cm_wdata;

  logic [LUMA_MACROS-1:0]   lm_dw_hit;
  logic [LUMA_MACROS-1:0]   lm_bw_hit;
  logic [LUMA_MACROS-1:0]   lm_rd_hit;
  logic [CHROMA_MACROS-1:0] cm_dw_hit;
  logic [CHROMA_MACROS-1:0] cm_bw_hit;

  // Route write jobs and reads to macros; deringed writes go first, then
  // deblocked writes, then reads
  always_comb begin
    for (int m = 0; m < LUMA_MACROS; m++) begin
      lm_dw_hit[m] = dw_valid && dw_part == 2'd0 && dw_pair[m / 2];
      lm_bw_hit[m] = bw_go && bw_part == 2'd0 && bw_pair[m / 2];
      lm_rd_hit[m] = (m % 2 == 1) ? rd_odd_req[m / 2] : rd_even_req[m / 2];
    end
    for (int m = 0; m < CHROMA_MACROS; m++) begin
      cm_dw_hit[m] = dw_valid && dw_part != 2'd0 && dw_cmask[m];
      cm_bw_hit[m] = bw_go && bw_part != 2'd0 && bw_cmask[m];
    end
  end

  // Register macro inputs
  always_ff @(posedge clk) begin
    for (int m = 0; m < LUMA_MACROS; m++) begin
      if (rst_q) begin
        lm_ce[m] <= 1'b0;
      end else begin
        lm_ce[m] <= lm_dw_hit[m] || lm_bw_hit[m] || lm_rd_hit[m];
      end
      lm_we[m] <= lm_dw_hit[m] || lm_bw_hit[m];
      if (lm_dw_hit[m]) begin
        lm_addr[m] <= dw_laddr;
      end else if (lm_bw_hit[m]) begin
        lm_addr[m] <= bw_laddr;
      end else if (lm_rd_hit[m]) begin
        lm_addr[m] <= (m % 2 == 1) ? rd_odd_addr : rd_even_addr;
      end
    end
    for (int m = 0; m < CHROMA_MACROS; m++) begin
      if (rst_q) begin
        cm_ce[m] <= 1'b0;
      end else begin
        cm_ce[m] <= cm_dw_hit[m] || cm_bw_hit[m] || rd_chroma_req[m];
      end
      cm_we[m] <= cm_dw_hit[m] || cm_bw_hit[m];
      if (cm_dw_hit[m]) begin
        cm_addr[m] <= {dw_part[1], 1'b0, dw_step[0], dw_cq};
      end else if (cm_bw_hit[m]) begin
        cm_addr[m] <= {bw_part[1], 1'b1, bw_step[0], bw_cq};
      end else if (rd_chroma_req[m]) begin
        cm_addr[m] <= {rd_step[1], rd_step[2], rd_step[0], rd_cg[m] ? rd_cq : rd_cq1};
      end
    end
  end

  // Share the write data; one requester writes one macro pair or one chroma
  // macro per cycle
  always_ff @(posedge clk) begin
    if (write_lload[0]) begin
      lm_wdata_even <= write_lrow[119:0];
    end
    if (write_lload[1]) begin
      lm_wdata_odd <= write_lrow[239:120];
    end
    if (write_cload) begin
      cm_wdata <= write_cword;
    end
  end

  ppf_sram_256x128 u_lb_luma_0 (
    .clk   (clk),
    .ce    (lm_ce[0]),
    .we    (lm_we[0]),
    .addr  (lm_addr[0]),
    .wdata ({8'd0, lm_wdata_even}),
    .rdata (lm_rdata[0])
  );

  ppf_sram_256x128 u_lb_luma_1 (
    .clk   (clk),
    .ce    (lm_ce[1]),
    .we    (lm_we[1]),
    .addr  (lm_addr[1]),
    .wdata ({8'd0, lm_wdata_odd}),
    .rdata (lm_rdata[1])
  );

  ppf_sram_256x128 u_lb_luma_2 (
    .clk   (clk),
    .ce    (lm_ce[2]),
    .we    (lm_we[2]),
    .addr  (lm_addr[2]),
    .wdata ({8'd0, lm_wdata_even}),
    .rdata (lm_rdata[2])
  );

  ppf_sram_256x128 u_lb_luma_3 (
    .clk   (clk),
    .ce    (lm_ce[3]),
    .we    (lm_we[3]),
    .addr  (lm_addr[3]),
    .wdata ({8'd0, lm_wdata_odd}),
    .rdata (lm_rdata[3])
  );

  ppf_sram_256x128 u_lb_luma_4 (
    .clk   (clk),
    .ce    (lm_ce[4]),
    .we    (lm_we[4]),
    .addr  (lm_addr[4]),
    .wdata ({8'd0, lm_wdata_even}),
    .rdata (lm_rdata[4])
  );

  ppf_sram_256x128 u_lb_luma_5 (
    .clk   (clk),
    .ce    (lm_ce[5]),
    .we    (lm_we[5]),
    .addr  (lm_addr[5]),
    .wdata ({8'd0, lm_wdata_odd}),
    .rdata (lm_rdata[5])
  );

  ppf_sram_256x128 u_lb_luma_6 (
    .clk   (clk),
    .ce    (lm_ce[6]),
    .we    (lm_we[6]),
    .addr  (lm_addr[6]),
    .wdata ({8'd0, lm_wdata_even}),
    .rdata (lm_rdata[6])
  );

  ppf_sram_256x128 u_lb_luma_7 (
    .clk   (clk),
    .ce    (lm_ce[7]),
    .we    (lm_we[7]),
    .addr  (lm_addr[7]),
    .wdata ({8'd0, lm_wdata_odd}),
    .rdata (lm_rdata[7])
  );

  ppf_sram_256x128 u_lb_chroma_0 (
    .clk   (clk),
    .ce    (cm_ce[0]),
    .we    (cm_we[0]),
    .addr  (cm_addr[0]),
    .wdata ({8'd0, cm_wdata}),
    .rdata (cm_rdata[0])
  );

  ppf_sram_256x128 u_lb_chroma_1 (
    .clk   (clk),
    .ce    (cm_ce[1]),
    .we    (cm_we[1]),
    .addr  (cm_addr[1]),
    .wdata ({8'd0, cm_wdata}),
    .rdata (cm_rdata[1])
  );

  ppf_sram_256x128 u_lb_chroma_2 (
    .clk   (clk),
    .ce    (cm_ce[2]),
    .we    (cm_we[2]),
    .addr  (cm_addr[2]),
    .wdata ({8'd0, cm_wdata}),
    .rdata (cm_rdata[2])
  );

  ppf_sram_256x128 u_lb_chroma_3 (
    .clk   (clk),
    .ce    (cm_ce[3]),
    .we    (cm_we[3]),
    .addr  (cm_addr[3]),
    .wdata ({8'd0, cm_wdata}),
    .rdata (cm_rdata[3])
  );

  ppf_sram_256x128 u_lb_chroma_4 (
    .clk   (clk),
    .ce    (cm_ce[4]),
    .we    (cm_we[4]),
    .addr  (cm_addr[4]),
    .wdata ({8'd0, cm_wdata}),
    .rdata (cm_rdata[4])
  );

  // Follow each read step through the macro and the capture register
  logic [2:0] tag_valid;
  logic [2:0] tag_first;
  logic [2:0] tag_step  [3];
  logic [1:0] tag_third [2];
  logic [3:0] tag_even  [2];
  logic [3:0] tag_odd   [2];
  logic [4:0] tag_cg    [2];
  logic [4:0] tag_cg1   [2];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], rd_go};
    end
  end

  always_ff @(posedge clk) begin
    if (rd_go) begin
      tag_step[0]  <= rd_step;
      tag_third[0] <= rd_third2 ? 2'd2 : (rd_third0 ? 2'd0 : 2'd1);
      tag_first[0] <= rd_first_strip;
      tag_even[0]  <= rd_even_req;
      tag_odd[0]   <= rd_odd_req;
      tag_cg[0]    <= rd_cg;
      tag_cg1[0]   <= rd_cg1_req;
    end
    for (int i = 1; i < 3; i++) begin
      if (tag_valid[i-1]) begin
        tag_step[i]  <= tag_step[i-1];
        tag_first[i] <= tag_first[i-1];
      end
    end
    if (tag_valid[0]) begin
      tag_third[1] <= tag_third[0];
      tag_even[1]  <= tag_even[0];
      tag_odd[1]   <= tag_odd[0];
      tag_cg[1]    <= tag_cg[0];
      tag_cg1[1]   <= tag_cg1[0];
    end
  end

  // Select words and columns as they leave the macros
  logic [WORD_BITS-1:0] read_even;
  logic [WORD_BITS-1:0] read_odd;
  logic [WORD_BITS-1:0] read_cw0;
  logic [WORD_BITS-1:0] read_cw1;
  logic [99:0]          read_tap_luma;
  logic [59:0]          read_tap_chroma;

  always_comb begin
    read_even = '0;
    read_odd  = '0;
    read_cw0  = '0;
    read_cw1  = '0;
    for (int i = 0; i < LUMA_MACROS / 2; i++) begin
      read_even = read_even | (lm_rdata[2 * i][WORD_BITS-1:0] & {WORD_BITS{tag_even[1][i]}});
      read_odd  = read_odd | (lm_rdata[2 * i + 1][WORD_BITS-1:0] & {WORD_BITS{tag_odd[1][i]}});
    end
    for (int m = 0; m < CHROMA_MACROS; m++) begin
      read_cw0 = read_cw0 | (cm_rdata[m][WORD_BITS-1:0] & {WORD_BITS{tag_cg[1][m]}});
      read_cw1 = read_cw1 | (cm_rdata[m][WORD_BITS-1:0] & {WORD_BITS{tag_cg1[1][m]}});
    end
    case (tag_third[1])
      2'd0: begin
        read_tap_luma   = read_even[99:0];
        read_tap_chroma = read_cw0[59:0];
      end
      2'd1: begin
        read_tap_luma   = {read_odd[59:0], read_even[119:80]};
        read_tap_chroma = read_cw0[99:40];
      end
      default: begin
        read_tap_luma   = {read_even[19:0], read_odd[119:40]};
        read_tap_chroma = {read_cw1[19:0], read_cw0[119:80]};
      end
    endcase
  end

  // Capture the selected columns; the boundary rows are the low columns
  logic [99:0] land_tap_luma;
  logic [59:0] land_tap_chroma;
  logic [79:0] land_bnd_luma;
  logic [39:0] land_bnd_chroma;
  logic [2:0]  land_step;
  logic        land_valid;

  always_ff @(posedge clk) begin
    if (tag_valid[1]) begin
      land_tap_luma   <= read_tap_luma;
      land_tap_chroma <= read_tap_chroma;
    end
  end

  assign land_valid      = tag_valid[2];
  assign land_step       = tag_step[2];
  assign land_bnd_luma   = land_tap_luma[79:0];
  assign land_bnd_chroma = land_tap_chroma[39:0];

  // Fill the boundary slot
  logic bnd_fill;

  assign bnd_fill = land_valid && !land_step[2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (bnd_fill && land_step[1:0] == 2'(k)) begin
        bnd_luma[k * 80 +: 80]   <= land_bnd_luma;
        bnd_chroma[k * 40 +: 40] <= land_bnd_chroma;
      end
    end
  end

  // Fill the tap entry; its two left columns come from the output entry,
  // which holds the previous strip's entry by the time the first tap row lands
  logic [19:0] land_left_luma;
  logic [19:0] land_left_chroma;
  logic        tap_land;
  logic        tap_land_last;

  always_comb begin
    land_left_luma   = '0;
    land_left_chroma = '0;
    for (int k = 0; k < 2; k++) begin
      if (land_step[0] == 1'(k)) begin
        land_left_luma = ~tap_out_n[k * 120 + 80 +: 20];
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (land_step[1:0] == 2'(k)) begin
        land_left_chroma = ~tap_out_n[240 + k * 80 + 40 +: 20];
      end
    end
    if (tag_first[2]) begin
      land_left_luma   = '0;
      land_left_chroma = '0;
    end
  end

  assign tap_land      = land_valid && land_step[2];
  assign tap_land_last = land_valid && land_step == 3'd7;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (tap_land && land_step[1:0] == 2'(k)) begin
        tap_fill[k * 120 +: 120] <= {land_tap_luma, land_left_luma};
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (tap_land && land_step[1:0] == 2'(k)) begin
        tap_fill[240 + k * 80 +: 80] <= {land_tap_chroma, land_left_chroma};
      end
    end
  end

  // Move a filled entry to the output entry once that is free; the last
  // columns bypass the fill entry when they land in the same cycle.
  // The output entry is kept inverted because the kit's flip-flop has only
  // an inverted output, which saves an inverter per bit on the copy and on
  // the output.
  assign tap_valid     = tap_out_full;
  assign tap_data      = ~tap_out_n;
  assign tap_pop       = tap_valid && tap_ready;
  assign tap_move_now  = tap_land_last && (!tap_out_full || tap_pop);
  assign tap_move_held = tap_fill_done && tap_pop;

  always_ff @(posedge clk) begin
    if (tap_move_now || tap_move_held) begin
      tap_out_n[479:0] <= ~tap_fill[479:0];
    end
    if (tap_move_now) begin
      tap_out_n[559:480] <= ~{land_tap_chroma, land_left_chroma};
    end else if (tap_move_held) begin
      tap_out_n[559:480] <= ~tap_fill[559:480];
    end
  end

  // Track the boundary slot and tap entries
  logic emit_release;

  assign emit_release = emit_fire && emit_phase_end && (emit_phase == PH_CR_ABOVE);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      bnd_busy      <= 1'b0;
      bnd_ready     <= 1'b0;
      tap_fills     <= '0;
      tap_fill_done <= 1'b0;
      tap_out_full  <= 1'b0;
    end else begin
      if (rd_start) begin
        bnd_busy <= 1'b1;
      end
      if (land_valid && land_step == 3'd3) begin
        bnd_ready <= 1'b1;
      end
      if (emit_release) begin
        bnd_busy  <= 1'b0;
        bnd_ready <= 1'b0;
      end
      tap_fills <= tap_fills + {1'b0, rd_start && rd_need_taps} - {1'b0, tap_move_now || tap_move_held};
      if (tap_land_last && !tap_move_now) begin
        tap_fill_done <= 1'b1;
      end else if (tap_move_held) begin
        tap_fill_done <= 1'b0;
      end
      if (tap_move_now || tap_move_held) begin
        tap_out_full <= 1'b1;
      end else if (tap_pop) begin
        tap_out_full <= 1'b0;
      end
    end
  end

  // Check that no word is rewritten before its last read
  // A write of row s, group g may go only after the reader has finished
  // strip min(3g+2, NS-1) of row s. Row 0 has no readers.
  logic dw_early;
  logic bw_early;

  always_comb begin
    dw_early = dw_valid && dw_row != 7'd0 && rd_state != RD_END &&
               ((pos_row[READ] < dw_row) ||
                ((pos_row[READ] == dw_row) && (pos_strip[READ] <= dw_strip)));
    bw_early = bw_go && bw_row != 7'd0 && rd_state != RD_END &&
               ((pos_row[READ] < bw_row) ||
                ((pos_row[READ] == bw_row) && (pos_strip[READ] <= bw_strip)));
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      assert (!dw_early && !bw_early)
        else $error("ppf_linebuf: line-buffer word rewritten before its last read");
    end
  end

endmodule
