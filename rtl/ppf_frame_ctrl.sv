// Frame control

module ppf_frame_ctrl (
  input  logic        clk,
  input  logic        rst,

  input  logic [39:0] pix_in_data,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic [3:0]  pix_in_tag,
  output logic        pix_in_ready,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [39:0] pix_data,

  output logic        pair_req,
  output logic [3:0]  pair_tag,
  input  logic        pair_start,
  input  logic        pair_drop,
  input  logic        rec_missing,
  input  logic        rec_event,

  input  logic        cfg_enable,
  input  logic        cfg_cdef_en,
  input  logic [22:0] cfg_total_beats,
  input  logic        cfg_pending,
  output logic        cfg_apply,

  input  logic        out_last,
  input  logic        out_empty,

  output logic        frame_start,
  output logic        frame_active,
  output logic        pipe_rst,
  output logic        abort,

  output logic        en_vert,
  output logic        en_linebuf,
  output logic        en_horz,
  output logic        en_out,
  output logic        en_dir,
  output logic        en_filter,

  output logic        ev_frame_done,
  output logic        ev_resync
);

  localparam int DEPTH = 2;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    TAIL,
    ABORTED
  } state_t;

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // Write the input queue straight from the port
  logic [39:0] queue_data [DEPTH];
  logic        queue_sof  [DEPTH];
  logic [3:0]  queue_tag  [DEPTH];
  logic        write_ptr;
  logic        read_ptr;
  logic [1:0]  count;
  logic        in_ready_q;
  logic        push;
  logic        pop;

  assign push = pix_in_valid & pix_in_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[write_ptr] <= pix_in_data;
      queue_sof[write_ptr]  <= pix_in_sof;
      queue_tag[write_ptr]  <= pix_in_tag;
    end
  end

  logic        head_valid;
  logic        head_sof;
  logic [39:0] head_data;

  assign head_valid = count != 2'd0;
  assign head_sof   = queue_sof[read_ptr];
  assign head_data  = queue_data[read_ptr];

  // Track the frame
  state_t      state;
  state_t      state_next;
  logic        first;
  logic        one_left;
  logic [22:0] beats_left;
  logic        counted;
  logic [1:0]  settle;
  logic        applying;

  logic forward;
  logic early_sof;
  logic missing;
  logic abort_now;
  logic discard;
  logic drop_now;
  logic start_now;
  logic finish;

  assign pix_valid = (state == RUN) && head_valid && (first || !head_sof);
  assign pix_data  = head_data;
  assign pair_tag  = queue_tag[read_ptr];

  assign forward   = pix_valid && pix_ready;
  assign early_sof = (state == RUN) && head_valid && head_sof && !first;
  assign missing   = rec_missing && (state == RUN || state == TAIL);
  assign abort_now = early_sof || missing;
  assign discard   = (state != RUN) && head_valid && (!head_sof || (state == ABORTED && first));
  assign drop_now  = (state == IDLE) && pair_drop;
  assign start_now = (state == IDLE) && pair_start;
  assign finish    = ((state == TAIL) && out_last)
                  || ((state == ABORTED) && out_empty && (settle == 2'd3));

  assign pop = forward || discard || drop_now;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (start_now) state_next = RUN;
      RUN:     if (abort_now) state_next = ABORTED;
               else if (forward && one_left) state_next = TAIL;
      TAIL:    if (missing) state_next = ABORTED;
               else if (finish) state_next = IDLE;
      ABORTED: if (finish) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  logic frame_active_next;

  assign frame_active_next = state_next != IDLE;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      state      <= IDLE;
      first      <= 1'b0;
      one_left   <= 1'b0;
      beats_left <= '0;
      counted    <= 1'b1;
      settle     <= '0;
    end else begin
      state <= state_next;

      if (start_now) begin
        first      <= 1'b1;
        one_left   <= cfg_total_beats == 23'd1;
        beats_left <= cfg_total_beats;
      end else if (forward) begin
        first      <= 1'b0;
        one_left   <= beats_left == 23'd2;
        beats_left <= beats_left - 23'd1;
      end else if (discard) begin
        first      <= 1'b0;
      end

      if (state != ABORTED)
        settle <= '0;
      else if (settle != 2'd3)
        settle <= settle + 2'd1;

      // Count no beats discarded after a reset, a drop or an abort
      if (start_now)
        counted <= 1'b0;
      else if (abort_now || drop_now || discard)
        counted <= 1'b1;
    end
  end

  // Close the port after the frame's last beat and at an early sof. The next
  // frame's sof must wait at the port until this frame has left the block and
  // a committed set has been applied, and ready cannot look at pix_in_sof.
  logic        sof_push;
  logic        sof_held;
  logic        sof_held_next;
  logic        port_last;
  logic        port_done;
  logic        port_done_next;
  logic [22:0] port_left;

  assign sof_push       = push && pix_in_sof;
  assign sof_held_next  = sof_push || (sof_held && !(pop && head_sof));
  assign port_done_next = start_now ? (cfg_total_beats == 23'd1)
                        : (port_done || (push && !pix_in_sof && port_last && state == RUN));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      sof_held  <= 1'b0;
      port_done <= 1'b0;
      port_last <= 1'b0;
      port_left <= '0;
    end else begin
      sof_held  <= sof_held_next;
      port_done <= port_done_next;
      if (start_now) begin
        port_left <= cfg_total_beats - 23'd1;
        port_last <= cfg_total_beats == 23'd2;
      end else if (push && !pix_in_sof && state == RUN) begin
        port_left <= port_left - 23'd1;
        port_last <= port_left == 23'd2;
      end
    end
  end

  // Move the queue pointers and register ready
  logic [1:0] count_next;
  logic       accept_next;

  assign count_next  = count + {1'b0, push} - {1'b0, pop};
  assign accept_next = !sof_held_next
                    && (((state_next == IDLE) && cfg_enable && !cfg_pending)
                     || ((state_next == RUN) && !port_done_next));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_ptr  <= 1'b0;
      read_ptr   <= 1'b0;
      count      <= '0;
      in_ready_q <= 1'b0;
    end else begin
      if (push)
        write_ptr <= !write_ptr;
      if (pop)
        read_ptr <= !read_ptr;
      count      <= count_next;
      in_ready_q <= accept_next && (count_next < 2'(DEPTH));
    end
  end

  assign pix_in_ready = in_ready_q & !rst;

  // Request a pairing and hold it until the unpacker answers. A set committed
  // after the sof was taken waits for the next frame.
  always_ff @(posedge clk) begin
    if (rst_q)
      pair_req <= 1'b0;
    else if (pair_start || pair_drop)
      pair_req <= 1'b0;
    else if (state == IDLE && head_valid && head_sof && cfg_enable && !applying && !cfg_apply)
      pair_req <= 1'b1;
  end

  // Apply a set while idle, with no sof taken and no pairing under way
  always_ff @(posedge clk) begin
    if (rst_q) begin
      cfg_apply <= 1'b0;
      applying  <= 1'b0;
    end else begin
      cfg_apply <= (state == IDLE) && cfg_pending && !pair_req && !sof_held && !sof_push && !cfg_apply;
      if (cfg_apply)
        applying <= 1'b1;
      else if (!cfg_pending)
        applying <= 1'b0;
    end
  end

  // Register activity, abort and the pipeline reset
  always_ff @(posedge clk) begin
    if (rst_q) begin
      frame_active  <= 1'b0;
      frame_start   <= 1'b0;
      abort         <= 1'b0;
      ev_frame_done <= 1'b0;
    end else begin
      frame_active  <= frame_active_next;
      frame_start   <= start_now;
      abort         <= abort_now;
      ev_frame_done <= finish;
    end
  end

  always_ff @(posedge clk)
    pipe_rst <= rst_q | abort_now;

  // Open the root clock gates during reset and while a frame runs
  logic gate_reset;
  logic gate_busy;

  assign gate_reset = rst | rst_q | pipe_rst | abort_now;
  assign gate_busy  = frame_active_next;

  always_ff @(posedge clk) begin
    en_vert    <= gate_reset | gate_busy;
    en_linebuf <= gate_reset | gate_busy;
    en_horz    <= gate_reset | gate_busy;
    en_out     <= gate_reset | gate_busy | !out_empty;
    en_dir     <= gate_reset | (gate_busy & cfg_cdef_en);
    en_filter  <= gate_reset | (gate_busy & cfg_cdef_en);
  end

  // Send realignment events, one a cycle
  logic       pixel_event;
  logic [1:0] event_count;
  logic [2:0] event_backlog;
  logic [2:0] event_total;

  assign pixel_event   = abort_now || drop_now || (discard && !counted);
  assign event_count   = {1'b0, pixel_event} + {1'b0, rec_event};
  assign event_total   = event_backlog + {1'b0, event_count};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      event_backlog <= '0;
      ev_resync     <= 1'b0;
    end else begin
      ev_resync     <= event_total != 3'd0;
      event_backlog <= (event_total != 3'd0) ? event_total - 3'd1 : 3'd0;
    end
  end

endmodule
