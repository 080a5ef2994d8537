// Configuration and event crossing

module ppf_cfg_sync (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic [1:0]  set_ctrl,
  input  logic [28:0] set_size,
  input  logic [9:0]  set_filter,
  input  logic        commit,
  output logic        pending,
  output logic        core_active,
  output logic        cnt_frame_done,
  output logic        cnt_resync,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        apb_rst_n,
  output logic        cfg_enable,
  output logic        cfg_cdef_en,
  output logic [8:0]  cfg_strips,
  output logic [6:0]  cfg_sbrows,
  output logic [6:0]  cfg_last_rows,
  output logic [22:0] cfg_total_beats,
  output logic [2:0]  cfg_sharpness,
  output logic [3:0]  cfg_intra_delta,
  output logic [1:0]  cfg_damping,
  output logic        cfg_pending,
  input  logic        cfg_apply,
  input  logic        frame_active,
  input  logic        ev_frame_done,
  input  logic        ev_resync
);

  localparam int EVENTS = 2;
  localparam int BACKLOG_BITS = 16;

  // Order of the set: cdef_en, enable, sharpness, intra_delta, damping,
  // strips, sbrows, last_rows, total_beats
  localparam int SET_BITS = 2 + 3 + 4 + 2 + 9 + 7 + 7 + 23;

  localparam logic [SET_BITS-1:0] RESET_SET = {2'b00, 3'd0, 4'd0, 2'd0, 9'd8, 7'd1, 7'd16, 23'd384};

  logic apb_rst_q;

  always_ff @(posedge apb_clk)
    apb_rst_q <= apb_rst;

  logic       fetch_req;
  logic [1:0] event_req;
  logic       fetch_req_apb;
  logic [1:0] event_req_apb;

  ppf_sync u_sync_fetch_req (
    .clk (apb_clk),
    .d   (fetch_req),
    .q   (fetch_req_apb)
  );

  ppf_sync u_sync_event_req_0 (
    .clk (apb_clk),
    .d   (event_req[0]),
    .q   (event_req_apb[0])
  );

  ppf_sync u_sync_event_req_1 (
    .clk (apb_clk),
    .d   (event_req[1]),
    .q   (event_req_apb[1])
  );

  ppf_sync u_sync_active (
    .clk (apb_clk),
    .d   (frame_active),
    .q   (core_active)
  );

  // Capture the committed set, which is qualified by have_set and has no reset
  logic [1:0]  set_ctrl_q;
  logic [8:0]  strips;
  logic [12:0] height;
  logic [2:0]  sharpness;
  logic [3:0]  intra_delta;
  logic [1:0]  damping;

  always_ff @(posedge apb_clk) begin
    if (commit) begin
      set_ctrl_q  <= set_ctrl;
      strips      <= set_size[11:3];
      height      <= set_size[28:16];
      sharpness   <= set_filter[2:0];
      intra_delta <= set_filter[7:4];
      damping     <= set_filter[9:8];
    end
  end

  // Derive the frame geometry at the APB clock rate
  logic [6:0]  sbrows;
  logic [6:0]  last_rows;
  logic [21:0] area_beats;

  assign sbrows     = height[12:6] + {6'd0, height[5:0] != 6'd0};
  assign last_rows  = (height[5:0] == 6'd0) ? 7'd64 : {1'b0, height[5:0]};
  assign area_beats = strips * height;

  logic [SET_BITS-1:0] set_apb;

  always_ff @(posedge apb_clk)
    set_apb <= {set_ctrl_q[1], set_ctrl_q[0], sharpness, intra_delta, damping,
                strips, sbrows, last_rows, {area_beats, 1'b0} + {1'b0, area_beats}};

  // Answer a fetch once the derived set has settled after a commit. The set and
  // have_set stay stable while fetch_ack is high, because a commit waits for it.
  logic commit_q;
  logic have_set;
  logic pending_set;
  logic fetch_ack;

  always_ff @(posedge apb_clk) begin
    if (apb_rst_q) begin
      commit_q    <= 1'b0;
      have_set    <= 1'b0;
      pending_set <= 1'b0;
      fetch_ack   <= 1'b0;
    end else begin
      commit_q <= commit;
      if (commit)
        have_set <= 1'b1;

      if (fetch_req_apb && !fetch_ack && !commit && !commit_q) begin
        fetch_ack   <= 1'b1;
        pending_set <= 1'b0;
      end else begin
        if (!fetch_req_apb)
          fetch_ack <= 1'b0;
        if (commit)
          pending_set <= 1'b1;
      end
    end
  end

  assign pending = pending_set | fetch_ack;

  // Count one event per four-phase handshake
  logic [1:0] event_ack;
  logic [1:0] event_pulse;

  always_ff @(posedge apb_clk) begin
    if (apb_rst_q) begin
      event_ack   <= '0;
      event_pulse <= '0;
    end else begin
      for (int i = 0; i < EVENTS; i++) begin
        event_pulse[i] <= event_req_apb[i] & !event_ack[i];
        event_ack[i]   <= event_req_apb[i];
      end
    end
  end

  assign cnt_frame_done = event_pulse[0];
  assign cnt_resync     = event_pulse[1];

  logic core_rst_q;

  always_ff @(posedge core_clk)
    core_rst_q <= core_rst;

  logic       apb_rst_core;
  logic       apb_rst_crossed;
  logic       apb_rst_n_core;
  logic       pending_core;
  logic       have_set_core;
  logic       fetch_ack_core;
  logic [1:0] event_ack_core;

  // Copy the APB reset to the core
  // The APB domain's synchronized reset is unknown for two apb_clk edges after
  // power-up, so a copy of the pin holds the core side in APB reset meanwhile.
  // The pin enters its synchronizer directly and is inverted behind it.
  ppf_sync u_sync_apb_rst (
    .clk (core_clk),
    .d   (apb_rst),
    .q   (apb_rst_crossed)
  );

  ppf_sync u_sync_apb_rst_pin (
    .clk (core_clk),
    .d   (apb_rst_n),
    .q   (apb_rst_n_core)
  );

  assign apb_rst_core = apb_rst_crossed | !apb_rst_n_core;

  ppf_sync u_sync_pending (
    .clk (core_clk),
    .d   (pending_set),
    .q   (pending_core)
  );

  ppf_sync u_sync_have_set (
    .clk (core_clk),
    .d   (have_set),
    .q   (have_set_core)
  );

  ppf_sync u_sync_fetch_ack (
    .clk (core_clk),
    .d   (fetch_ack),
    .q   (fetch_ack_core)
  );

  ppf_sync u_sync_event_ack_0 (
    .clk (core_clk),
    .d   (event_ack[0]),
    .q   (event_ack_core[0])
  );

  ppf_sync u_sync_event_ack_1 (
    .clk (core_clk),
    .d   (event_ack[1]),
    .q   (event_ack_core[1])
  );

  // Fetch the committed set at an apply point. A core reset, an APB reset and a
  // new commit each call for a fetch, and after an APB reset it returns the reset set.
  logic                need_fetch;
  logic                handshake_idle;
  logic [SET_BITS-1:0] cfg_set;

  assign handshake_idle = !fetch_req && !fetch_ack_core;

  logic start_fetch;

  assign start_fetch = cfg_apply && need_fetch && handshake_idle && !apb_rst_core;

  // The fetch delivers the newest set, so starting one clears the need even
  // while the pending flag of that same set is still on its way over
  always_ff @(posedge core_clk) begin
    if (core_rst_q) begin
      need_fetch <= 1'b1;
      fetch_req  <= 1'b0;
      cfg_set    <= RESET_SET;
    end else begin
      if (start_fetch)
        need_fetch <= 1'b0;
      else if (apb_rst_core || (pending_core && handshake_idle))
        need_fetch <= 1'b1;

      if (start_fetch)
        fetch_req <= 1'b1;
      else if (fetch_req && fetch_ack_core) begin
        fetch_req <= 1'b0;
        cfg_set   <= have_set_core ? set_apb : RESET_SET;
      end
    end
  end

  assign cfg_pending = need_fetch | fetch_req;

  assign {cfg_cdef_en, cfg_enable, cfg_sharpness, cfg_intra_delta, cfg_damping,
          cfg_strips, cfg_sbrows, cfg_last_rows, cfg_total_beats} = cfg_set;

  // Queue events and send them one at a time. An APB reset clears the counters,
  // so the events still queued are dropped with it.
  logic [1:0]              event_in;
  logic [BACKLOG_BITS-1:0] backlog [EVENTS];

  assign event_in = {ev_resync, ev_frame_done};

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < EVENTS; i++) begin
      if (core_rst_q || apb_rst_core) begin
        event_req[i] <= 1'b0;
        backlog[i]   <= '0;
      end else begin
        logic send;
        send = !event_req[i] && !event_ack_core[i] && (backlog[i] != '0 || event_in[i]);
        if (send)
          event_req[i] <= 1'b1;
        else if (event_ack_core[i])
          event_req[i] <= 1'b0;

        if (send && backlog[i] != '0 && !event_in[i])
          backlog[i] <= backlog[i] - 1'b1;
        else if (!send && event_in[i] && backlog[i] != '1)
          backlog[i] <= backlog[i] + 1'b1;
      end
    end
  end

endmodule
