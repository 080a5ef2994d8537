// Side-information unpacker

module ppf_side_unpack (
  input  logic         clk,
  input  logic         rst,

  input  logic [63:0]  side_in_data,
  input  logic         side_in_valid,
  input  logic         side_in_sof,
  output logic         side_in_ready,

  input  logic         pair_req,
  input  logic [3:0]   pair_tag,
  output logic         pair_start,
  output logic         pair_drop,
  output logic         rec_missing,
  output logic         rec_event,
  input  logic         frame_start,
  input  logic         abort,

  input  logic [8:0]   cfg_strips,
  input  logic [6:0]   cfg_sbrows,
  input  logic [6:0]   cfg_last_rows,
  input  logic         cfg_cdef_en,
  input  logic [3:0]   cfg_intra_delta,

  output logic         vprm_valid,
  input  logic         vprm_ready,
  output logic [359:0] vprm_data,
  output logic         hprm_valid,
  input  logic         hprm_ready,
  output logic [359:0] hprm_data,
  output logic         cprm_valid,
  input  logic         cprm_ready,
  output logic [103:0] cprm_data
);

  localparam int QUEUE_DEPTH = 24;
  localparam int HOLD        = QUEUE_DEPTH + 2;
  localparam int REC_BITS    = 55;
  localparam int ENTRY_BITS  = REC_BITS + 5;
  localparam int ROWS        = 8;
  localparam int ROW_BITS    = 45;
  localparam int CDEF_BITS   = 13;
  localparam int C_DEPTH     = 4;

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // Register the records and queue them
  logic                  accept;
  logic                  in_valid;
  logic [ENTRY_BITS-1:0] in_entry;
  logic                  ready_q;

  assign accept        = side_in_valid & side_in_ready;
  assign side_in_ready = ready_q & !rst;

  // Keep the sof bit, the tag and the used record fields
  always_ff @(posedge clk) begin
    if (accept)
      in_entry <= {side_in_sof, side_in_data[63:60], side_in_data[REC_BITS-1:0]};
  end

  logic [ENTRY_BITS-1:0] queue [QUEUE_DEPTH];
  logic [4:0]            queue_wr;
  logic [QUEUE_DEPTH-1:0] queue_rd;
  logic [ENTRY_BITS-1:0] queue_head;
  logic [4:0]            queue_count;
  logic [4:0]            occupancy;
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head;
  logic                  head_pop;
  logic                  load_head;
  logic                  queue_write;

  // Pass every record through the queue, which keeps the head pop out of the
  // write enables
  assign queue_write = in_valid && (queue_count != 5'(QUEUE_DEPTH));
  assign load_head   = (!head_valid || head_pop) && (queue_count != 5'd0);

  // Read with a one-hot pointer, which keeps the 24-way selection to an AND-OR
  always_comb begin
    queue_head = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++)
      queue_head = queue_head | (queue[e] & {ENTRY_BITS{queue_rd[e]}});
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++)
      if (queue_write && queue_wr == 5'(e))
        queue[e] <= in_entry;
    if (load_head)
      head <= queue_head;
  end

  logic [4:0] occupancy_next;

  assign occupancy_next = occupancy + {4'd0, accept} - {4'd0, head_pop};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_valid    <= 1'b0;
      head_valid  <= 1'b0;
      queue_wr    <= '0;
      queue_rd    <= QUEUE_DEPTH'(1);
      queue_count <= '0;
      occupancy   <= '0;
      ready_q     <= 1'b0;
    end else begin
      in_valid <= accept || (in_valid && !queue_write);

      if (load_head)
        head_valid <= 1'b1;
      else if (head_pop)
        head_valid <= 1'b0;

      if (queue_write)
        queue_wr <= (queue_wr == 5'(QUEUE_DEPTH - 1)) ? 5'd0 : queue_wr + 5'd1;
      if (load_head)
        queue_rd <= {queue_rd[QUEUE_DEPTH-2:0], queue_rd[QUEUE_DEPTH-1]};
      queue_count <= queue_count + {4'd0, queue_write} - {4'd0, load_head};

      occupancy <= occupancy_next;
      ready_q   <= occupancy_next < 5'(HOLD);
    end
  end

  logic                head_sof;
  logic [3:0]          head_tag;
  logic [REC_BITS-1:0] head_rec;

  assign {head_sof, head_tag, head_rec} = head;

  // Sequence the strips of the frame
  typedef enum logic [2:0] {
    B_IDLE,
    B_PAIRED,
    B_STRIP,
    B_READ,
    B_CAPTURE,
    B_POP,
    B_FINISH,
    B_MISSING
  } build_t;

  build_t     state;
  logic [6:0] sbrow;
  logic [8:0] strip;
  logic [2:0] row;
  logic [2:0] last_row;
  logic       last_sbrow;
  logic       last_strip;
  logic       first_record;
  logic       counted;
  logic       cooldown;
  logic       flushing;
  logic       missing_sent;
  logic       pipe_busy;

  // Hold the parameter words
  logic [ROWS*ROW_BITS-1:0]  vword_n;
  logic [ROWS*ROW_BITS-1:0]  hword_build;
  logic [ROWS*ROW_BITS-1:0]  hword_out_n;
  logic [ROWS*CDEF_BITS-1:0] cword [C_DEPTH];
  logic                      v_full;
  logic                      h_build_full;
  logic                      h_out_full;
  logic                      h_move;
  logic [1:0]                c_wr;
  logic [C_DEPTH-1:0]        c_rd;
  logic [2:0]                c_count;

  logic room;
  logic need_read;
  logic strip_go;
  logic pop_row;
  logic row_missing;
  logic words_push;
  logic frame_done;

  assign room = !v_full && !h_build_full
             && (!cfg_cdef_en || (c_count != 3'(C_DEPTH)));

  assign need_read   = (sbrow != 7'd0) && !strip[0];
  assign strip_go    = (state == B_STRIP) && room;
  assign row_missing = (state == B_POP) && head_valid && head_sof && !first_record;
  assign pop_row     = (state == B_POP) && head_valid && !row_missing;
  assign words_push  = (state == B_FINISH) && !pipe_busy;
  assign frame_done  = words_push && last_strip && last_sbrow;

  // Decide the pairing
  logic [3:0] tag_diff;
  logic       discard;
  logic       decide;
  logic       match;
  logic       drop_pixels;
  logic       drop_records;

  assign tag_diff     = head_tag - pair_tag;
  assign discard      = (state == B_IDLE) && head_valid && !head_sof;
  assign decide       = (state == B_IDLE) && pair_req && !cooldown && !discard && !(flushing && !head_valid);
  assign match        = decide && head_valid && (tag_diff == 4'd0);
  assign drop_pixels  = decide && ((head_valid && (tag_diff != 4'd0) && (tag_diff <= 4'd8))
                                || (!head_valid && (occupancy == 5'd0)));
  assign drop_records = decide && head_valid && (tag_diff > 4'd8);

  assign head_pop = discard || drop_records || pop_row;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      state        <= B_IDLE;
      sbrow        <= '0;
      strip        <= '0;
      row          <= '0;
      last_row     <= '0;
      last_sbrow   <= 1'b0;
      last_strip   <= 1'b0;
      first_record <= 1'b0;
      counted      <= 1'b1;
      cooldown     <= 1'b0;
      flushing     <= 1'b0;
      missing_sent <= 1'b0;
      pair_start   <= 1'b0;
      pair_drop    <= 1'b0;
      rec_missing  <= 1'b0;
      rec_event    <= 1'b0;
    end else begin
      pair_start  <= match;
      pair_drop   <= drop_pixels;
      rec_missing <= 1'b0;
      rec_event   <= drop_records || (discard && !counted);
      cooldown    <= match || drop_pixels;

      if (drop_records || discard)
        counted <= 1'b1;

      // Hold the pairing until the next side_in_sof after an abort or a
      // dropped record frame. The rest of that record frame can still be on
      // its way, and rule 3 must not drop the pixel frame in a gap.
      if (abort || drop_records)
        flushing <= 1'b1;
      else if (state == B_IDLE && head_valid && head_sof)
        flushing <= 1'b0;

      if (abort) begin
        state   <= B_IDLE;
        counted <= 1'b1;
      end else begin
        case (state)
          B_IDLE: begin
            if (match)
              state <= B_PAIRED;
          end

          B_PAIRED: begin
            if (frame_start) begin
              state        <= B_STRIP;
              sbrow        <= '0;
              strip        <= '0;
              first_record <= 1'b1;
              last_sbrow   <= cfg_sbrows == 7'd1;
              last_strip   <= cfg_strips == 9'd1;
              last_row     <= (cfg_sbrows == 7'd1) ? cfg_last_rows[5:3] - 3'd1 : 3'd7;
            end
          end

          B_STRIP: begin
            if (strip_go) begin
              row <= '0;
              if (need_read)
                state <= B_READ;
              else
                state <= B_POP;
            end
          end

          B_READ: state <= B_CAPTURE;

          B_CAPTURE: state <= B_POP;

          B_POP: begin
            if (row_missing) begin
              state        <= B_MISSING;
              missing_sent <= 1'b0;
            end else if (pop_row) begin
              first_record <= 1'b0;
              row          <= row + 3'd1;
              if (row == last_row)
                state <= B_FINISH;
            end
          end

          B_FINISH: begin
            if (words_push) begin
              if (frame_done) begin
                state   <= B_IDLE;
                counted <= 1'b0;
              end else begin
                state <= B_STRIP;
                if (last_strip) begin
                  strip      <= '0;
                  sbrow      <= sbrow + 7'd1;
                  last_strip <= cfg_strips == 9'd1;
                  last_sbrow <= sbrow + 7'd2 == cfg_sbrows;
                  last_row   <= (sbrow + 7'd2 == cfg_sbrows) ? cfg_last_rows[5:3] - 3'd1 : 3'd7;
                end else begin
                  strip      <= strip + 9'd1;
                  last_strip <= strip + 9'd2 == cfg_strips;
                end
              end
            end
          end

          // Report the missing records once the vertical pass has taken every word
          B_MISSING: begin
            if (!missing_sent && !v_full) begin
              rec_missing  <= 1'b1;
              missing_sent <= 1'b1;
            end
          end

          default: state <= B_IDLE;
        endcase
      end
    end
  end

  // A neighbour keeps qp, intra, mv_x, mv_y and ref in bits 25:0, the middle
  // edges of its direction in 27:26, its transform code in 29:28 and the coded
  // flags of its two quadrants next to the edge in 31:30
  logic [31:0] head_left;
  logic [31:0] head_above;

  assign head_left  = {head_rec[15], head_rec[13], head_rec[9:8], head_rec[3:2], head_rec[41:16]};
  assign head_above = {head_rec[15], head_rec[14], head_rec[11:10], head_rec[7:6], head_rec[41:16]};

  logic [31:0] prev_strip [ROWS];
  logic [31:0] last_above;
  logic [31:0] hold_above;
  logic [63:0] above_pair;

  always_ff @(posedge clk) begin
    if (pop_row) begin
      prev_strip[row] <= head_left;
      last_above      <= head_above;
    end
  end

  // Keep the last block row of strips 2a and 2a+1 in word a of the line buffer
  logic         lb_ce;
  logic         lb_we;
  logic [7:0]   lb_addr;
  logic [127:0] lb_wdata;
  logic [127:0] lb_rdata;
  logic         lb_write;

  assign lb_write = words_push && !last_sbrow && (strip[0] || last_strip);
  assign lb_ce    = (state == B_READ) || lb_write;
  assign lb_we    = lb_write;
  assign lb_addr  = strip[8:1];
  assign lb_wdata = {64'd0, strip[0] ? last_above : 32'd0, strip[0] ? hold_above : last_above};

  ppf_sram_256x128 u_lb_side (
    .clk   (clk),
    .ce    (lb_ce),
    .we    (lb_we),
    .addr  (lb_addr),
    .wdata (lb_wdata),
    .rdata (lb_rdata)
  );

  always_ff @(posedge clk) begin
    if (state == B_CAPTURE)
      above_pair <= lb_rdata[63:0];
    if (words_push && !strip[0])
      hold_above <= last_above;
  end

  // Take the block, its left neighbour and the block above
  logic                s0_valid;
  logic [2:0]          s0_row;
  logic [REC_BITS-1:0] s0_rec;
  logic [31:0]         s0_left;
  logic [31:0]         s0_above;
  logic                s0_has_left;
  logic                s0_has_above;
  logic                s0_boundary;

  always_ff @(posedge clk) begin
    if (rst_q || abort)
      s0_valid <= 1'b0;
    else
      s0_valid <= pop_row;
  end

  always_ff @(posedge clk) begin
    if (pop_row) begin
      s0_row       <= row;
      s0_rec       <= head_rec;
      s0_left      <= prev_strip[row];
      s0_above     <= (row != 3'd0) ? last_above : (strip[0] ? above_pair[63:32] : above_pair[31:0]);
      s0_has_left  <= strip != 9'd0;
      s0_has_above <= (row != 3'd0) || (sbrow != 7'd0);
      s0_boundary  <= (row == 3'd0) && (sbrow != 7'd0);
    end
  end

  // Code the extent of one side as 0 for 4, 1 for 8 and 2 for 16
  function automatic logic [1:0] extent(input logic middle, input logic [1:0] tx);
    if (middle)
      return 2'd0;
    else if (tx[1])
      return 2'd2;
    else
      return {1'b0, tx[0]};
  endfunction

  // Compare the motion of two sides, each with mv_x in bits 7:0, mv_y in 15:8 and ref in 18:16
  function automatic logic motion(input logic [18:0] p, input logic [18:0] q);
    logic signed [8:0] dx;
    logic signed [8:0] dy;
    dx = $signed({p[7], p[7:0]}) - $signed({q[7], q[7:0]});
    dy = $signed({p[15], p[15:8]}) - $signed({q[15], q[15:8]});
    return (p[18:16] != q[18:16]) || (dx > 9'sd3) || (dx < -9'sd3) || (dy > 9'sd3) || (dy < -9'sd3);
  endfunction

  // Gather the strength terms, qp averages and extents
  typedef struct packed {
    logic       exists_0;
    logic       exists_1;
    logic       exists_chroma;
    logic       intra;
    logic       motion;
    logic       coded_0;
    logic       coded_1;
    logic [5:0] average;
    logic [1:0] extent_p_0;
    logic [1:0] extent_p_1;
    logic [1:0] extent_q_0;
    logic [1:0] extent_q_1;
    logic       chroma_long;
  } edge_t;

  typedef struct packed {
    logic       exists_0;
    logic       exists_1;
    logic       coded_0;
    logic       coded_1;
  } middle_t;

  logic                 s1_valid;
  logic [2:0]           s1_row;
  edge_t                s1_left;
  edge_t                s1_top;
  middle_t              s1_vmid;
  middle_t              s1_hmid;
  logic                 s1_intra;
  logic [5:0]           s1_qp;
  logic                 s1_boundary;
  logic [CDEF_BITS-1:0] s1_cdef;

  always_ff @(posedge clk) begin
    if (rst_q || abort)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
  end

  // Average the quantizers, rounding up
  logic [5:0] left_average;
  logic [5:0] top_average;

  assign left_average = 6'(({1'b0, s0_left[5:0]} + {1'b0, s0_rec[21:16]} + 7'd1) >> 1);
  assign top_average  = 6'(({1'b0, s0_above[5:0]} + {1'b0, s0_rec[21:16]} + 7'd1) >> 1);

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_row      <= s0_row;
      s1_boundary <= s0_boundary;
      s1_intra    <= s0_rec[22];
      s1_qp       <= s0_rec[21:16];
      s1_cdef     <= s0_rec[54:42];

      // Take P of the left edge from the block to the left, TR and BR against TL and BL
      s1_left.exists_0      <= s0_has_left && s0_rec[0];
      s1_left.exists_1      <= s0_has_left && s0_rec[1];
      s1_left.exists_chroma <= s0_has_left && (s0_rec[1:0] != 2'd0);
      s1_left.intra         <= s0_left[6] || s0_rec[22];
      s1_left.motion        <= motion(s0_left[25:7], s0_rec[41:23]);
      s1_left.coded_0       <= s0_left[30] || s0_rec[12];
      s1_left.coded_1       <= s0_left[31] || s0_rec[14];
      s1_left.average       <= left_average;
      s1_left.extent_p_0    <= extent(s0_left[26], s0_left[29:28]);
      s1_left.extent_p_1    <= extent(s0_left[27], s0_left[29:28]);
      s1_left.extent_q_0    <= extent(s0_rec[2], s0_rec[9:8]);
      s1_left.extent_q_1    <= extent(s0_rec[3], s0_rec[9:8]);
      s1_left.chroma_long   <= s0_left[29] && s0_rec[9];

      // Take P of the top edge from the block above, BL and BR against TL and TR
      s1_top.exists_0       <= s0_has_above && s0_rec[4];
      s1_top.exists_1       <= s0_has_above && s0_rec[5];
      s1_top.exists_chroma  <= s0_has_above && (s0_rec[5:4] != 2'd0);
      s1_top.intra          <= s0_above[6] || s0_rec[22];
      s1_top.motion         <= motion(s0_above[25:7], s0_rec[41:23]);
      s1_top.coded_0        <= s0_above[30] || s0_rec[12];
      s1_top.coded_1        <= s0_above[31] || s0_rec[13];
      s1_top.average        <= top_average;
      s1_top.extent_p_0     <= extent(s0_above[26], s0_above[29:28]);
      s1_top.extent_p_1     <= extent(s0_above[27], s0_above[29:28]);
      s1_top.extent_q_0     <= extent(s0_rec[6], s0_rec[11:10]);
      s1_top.extent_q_1     <= extent(s0_rec[7], s0_rec[11:10]);
      s1_top.chroma_long    <= s0_above[29] && s0_rec[11];

      // Pair the quadrants of the middle edges
      s1_vmid.exists_0      <= s0_rec[2];
      s1_vmid.exists_1      <= s0_rec[3];
      s1_vmid.coded_0       <= s0_rec[12] || s0_rec[13];
      s1_vmid.coded_1       <= s0_rec[14] || s0_rec[15];
      s1_hmid.exists_0      <= s0_rec[6];
      s1_hmid.exists_1      <= s0_rec[7];
      s1_hmid.coded_0       <= s0_rec[12] || s0_rec[14];
      s1_hmid.coded_1       <= s0_rec[13] || s0_rec[15];
    end
  end

  // Derive the strengths, levels and lengths
  function automatic logic [1:0] luma_length(input logic [1:0] extent_p, input logic [1:0] extent_q);
    logic [1:0] shortest;
    shortest = (extent_p < extent_q) ? extent_p : extent_q;
    case (shortest)
      2'd0:    return 2'd0;
      2'd1:    return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  typedef struct packed {
    logic       on_0;
    logic       on_1;
    logic       on_chroma;
    logic [6:0] level;
    logic [1:0] length_0;
    logic [1:0] length_1;
    logic       length_chroma;
  } edge_level_t;

  typedef struct packed {
    logic       on_0;
    logic       on_1;
    logic [6:0] level;
  } middle_level_t;

  logic                 s2_valid;
  logic [2:0]           s2_row;
  edge_level_t          s2_left;
  edge_level_t          s2_top;
  middle_level_t        s2_vmid;
  middle_level_t        s2_hmid;
  logic [CDEF_BITS-1:0] s2_cdef;

  always_ff @(posedge clk) begin
    if (rst_q || abort)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  // Note that bs is 2 exactly when either side is intra, so one level serves
  // both halves and the chroma edge
  function automatic edge_level_t edge_level(input edge_t e, input logic [3:0] delta, input logic boundary);
    edge_level_t result;
    logic [1:0] length_0;
    logic [1:0] length_1;
    length_0 = luma_length(e.extent_p_0, e.extent_q_0);
    length_1 = luma_length(e.extent_p_1, e.extent_q_1);
    result.on_0          = e.exists_0 && (e.intra || e.coded_0 || e.motion);
    result.on_1          = e.exists_1 && (e.intra || e.coded_1 || e.motion);
    result.on_chroma     = e.exists_chroma && (e.intra || e.coded_0 || e.coded_1 || e.motion);
    result.level         = {1'b0, e.average} + (e.intra ? {3'd0, delta} : 7'd0);
    result.length_0      = (boundary && length_0 == 2'd3) ? 2'd2 : length_0;
    result.length_1      = (boundary && length_1 == 2'd3) ? 2'd2 : length_1;
    result.length_chroma = e.chroma_long && !boundary;
    return result;
  endfunction

  function automatic middle_level_t middle_level(input middle_t e, input logic intra, input logic [5:0] qp,
                                                 input logic [3:0] delta);
    middle_level_t result;
    result.on_0  = e.exists_0 && (intra || e.coded_0);
    result.on_1  = e.exists_1 && (intra || e.coded_1);
    result.level = {1'b0, qp} + (intra ? {3'd0, delta} : 7'd0);
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_row  <= s1_row;
      s2_cdef <= s1_cdef;
      s2_left <= edge_level(s1_left, cfg_intra_delta, 1'b0);
      s2_top  <= edge_level(s1_top, cfg_intra_delta, s1_boundary);
      s2_vmid <= middle_level(s1_vmid, s1_intra, s1_qp, cfg_intra_delta);
      s2_hmid <= middle_level(s1_hmid, s1_intra, s1_qp, cfg_intra_delta);
    end
  end

  // Clip the levels and pack the segment fields
  function automatic logic [8:0] segment(input logic on, input logic [1:0] length, input logic [6:0] level);
    logic [5:0] clipped;
    clipped = level[6] ? 6'd63 : level[5:0];
    return (on && clipped != 6'd0) ? {1'b1, length, clipped} : 9'd0;
  endfunction

  logic                 s3_valid;
  logic [2:0]           s3_row;
  logic [ROW_BITS-1:0]  s3_vrow;
  logic [ROW_BITS-1:0]  s3_hrow;
  logic [CDEF_BITS-1:0] s3_crow;

  always_ff @(posedge clk) begin
    if (rst_q || abort)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_row  <= s2_row;
      s3_crow <= s2_cdef;
      s3_vrow <= {segment(s2_left.on_chroma, {1'b0, s2_left.length_chroma}, s2_left.level),
                  segment(s2_vmid.on_1, 2'd0, s2_vmid.level),
                  segment(s2_vmid.on_0, 2'd0, s2_vmid.level),
                  segment(s2_left.on_1, s2_left.length_1, s2_left.level),
                  segment(s2_left.on_0, s2_left.length_0, s2_left.level)};
      s3_hrow <= {segment(s2_top.on_chroma, {1'b0, s2_top.length_chroma}, s2_top.level),
                  segment(s2_hmid.on_1, 2'd0, s2_hmid.level),
                  segment(s2_hmid.on_0, 2'd0, s2_hmid.level),
                  segment(s2_top.on_1, s2_top.length_1, s2_top.level),
                  segment(s2_top.on_0, s2_top.length_0, s2_top.level)};
    end
  end

  assign pipe_busy = s0_valid || s1_valid || s2_valid || s3_valid;

  // Build each word in place at the write entry; a new strip writes zeros
  // to every row. The vertical word drives the output directly, so it is
  // kept inverted like the horizontal output entry below.
  logic [ROW_BITS-1:0]  build_vrow_n;
  logic [ROW_BITS-1:0]  build_hrow;
  logic [CDEF_BITS-1:0] build_crow;
  logic [ROWS-1:0]      build_row;

  assign build_vrow_n = ~s3_vrow | {ROW_BITS{strip_go}};
  assign build_hrow   = s3_hrow & {ROW_BITS{!strip_go}};
  assign build_crow   = s3_crow & {CDEF_BITS{!strip_go}};

  always_comb begin
    for (int r = 0; r < ROWS; r++)
      build_row[r] = strip_go || (s3_valid && s3_row == 3'(r));
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (build_row[r]) begin
        vword_n[r*ROW_BITS +: ROW_BITS]     <= build_vrow_n;
        hword_build[r*ROW_BITS +: ROW_BITS] <= build_hrow;
      end
    end

    if (h_move)
      hword_out_n <= ~hword_build;

    for (int e = 0; e < C_DEPTH; e++)
      for (int r = 0; r < ROWS; r++)
        if (build_row[r] && c_wr == 2'(e))
          cword[e][r*CDEF_BITS +: CDEF_BITS] <= build_crow;
  end

  logic v_pop;
  logic h_pop;
  logic c_pop;
  logic c_push;

  assign v_pop  = vprm_valid && vprm_ready;
  assign h_pop  = hprm_valid && hprm_ready;
  assign c_pop  = cprm_valid && cprm_ready;
  assign c_push = words_push && cfg_cdef_en;

  // Move a finished horizontal word to the output entry as soon as it is free,
  // so the output needs no read multiplexer. The output entry is kept
  // inverted because the kit's flip-flop has only an inverted output, which
  // saves an inverter per bit on the copy and on the output.
  assign h_move = (words_push && (!h_out_full || h_pop)) || (h_build_full && h_pop);

  always_ff @(posedge clk) begin
    if (rst_q || abort) begin
      v_full  <= 1'b0;
      h_build_full <= 1'b0;
      h_out_full   <= 1'b0;
      c_wr    <= '0;
      c_rd    <= C_DEPTH'(1);
      c_count <= '0;
    end else begin
      if (words_push)
        v_full <= 1'b1;
      else if (v_pop)
        v_full <= 1'b0;

      if (words_push && h_out_full && !h_pop)
        h_build_full <= 1'b1;
      else if (h_pop)
        h_build_full <= 1'b0;
      if (words_push)
        h_out_full <= 1'b1;
      else if (h_pop && !h_build_full)
        h_out_full <= 1'b0;

      if (c_push)
        c_wr <= c_wr + 2'd1;
      if (c_pop)
        c_rd <= {c_rd[C_DEPTH-2:0], c_rd[C_DEPTH-1]};
      c_count <= c_count + {2'd0, c_push} - {2'd0, c_pop};
    end
  end

  assign vprm_valid = v_full;
  assign vprm_data  = ~vword_n;
  assign hprm_valid = h_out_full;
  assign hprm_data  = ~hword_out_n;
  assign cprm_valid = c_count != 3'd0;

  // Read the deringing words with a one-hot pointer
  always_comb begin
    cprm_data = '0;
    for (int e = 0; e < C_DEPTH; e++)
      cprm_data = cprm_data | (cword[e] & {ROWS*CDEF_BITS{c_rd[e]}});
  end

endmodule
