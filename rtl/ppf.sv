// Speedwell-PPF top level

module ppf (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic [39:0] pix_in_data,
  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic        pix_in_sof,
  input  logic [3:0]  pix_in_tag,

  input  logic [63:0] side_in_data,
  input  logic        side_in_valid,
  output logic        side_in_ready,
  input  logic        side_in_sof,

  output logic [39:0] pix_out_data,
  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  output logic        pix_out_sof,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic core_rst;
  logic apb_rst;

  ppf_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  ppf_reset_sync u_apb_rst_sync (
    .clk       (apb_clk),
    .rst_n_pin (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  // Configuration
  logic [1:0]  set_ctrl;
  logic [28:0] set_size;
  logic [9:0]  set_filter;
  logic        set_commit;
  logic        set_pending;
  logic        core_active;
  logic        cnt_frame_done;
  logic        cnt_resync;

  logic        cfg_enable;
  logic        cfg_cdef_en;
  logic [8:0]  cfg_strips;
  logic [6:0]  cfg_sbrows;
  logic [6:0]  cfg_last_rows;
  logic [22:0] cfg_total_beats;
  logic [2:0]  cfg_sharpness;
  logic [3:0]  cfg_intra_delta;
  logic [1:0]  cfg_damping;
  logic        cfg_pending;
  logic        cfg_apply;

  logic        frame_active;
  logic        ev_frame_done;
  logic        ev_resync;

  ppf_apb_regs u_apb_regs (
    .clk            (apb_clk),
    .rst            (apb_rst),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .set_ctrl       (set_ctrl),
    .set_size       (set_size),
    .set_filter     (set_filter),
    .commit         (set_commit),
    .pending        (set_pending),
    .core_active    (core_active),
    .cnt_frame_done (cnt_frame_done),
    .cnt_resync     (cnt_resync)
  );

  ppf_cfg_sync u_cfg_sync (
    .apb_clk         (apb_clk),
    .apb_rst         (apb_rst),
    .set_ctrl        (set_ctrl),
    .set_size        (set_size),
    .set_filter      (set_filter),
    .commit          (set_commit),
    .pending         (set_pending),
    .core_active     (core_active),
    .cnt_frame_done  (cnt_frame_done),
    .cnt_resync      (cnt_resync),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .apb_rst_n       (apb_rst_n),
    .cfg_enable      (cfg_enable),
    .cfg_cdef_en     (cfg_cdef_en),
    .cfg_strips      (cfg_strips),
    .cfg_sbrows      (cfg_sbrows),
    .cfg_last_rows   (cfg_last_rows),
    .cfg_total_beats (cfg_total_beats),
    .cfg_sharpness   (cfg_sharpness),
    .cfg_intra_delta (cfg_intra_delta),
    .cfg_damping     (cfg_damping),
    .cfg_pending     (cfg_pending),
    .cfg_apply       (cfg_apply),
    .frame_active    (frame_active),
    .ev_frame_done   (ev_frame_done),
    .ev_resync       (ev_resync)
  );

  // Frame control and pairing
  logic        pix_valid;
  logic        pix_ready;
  logic [39:0] pix_data;
  logic        pair_req;
  logic [3:0]  pair_tag;
  logic        pair_start;
  logic        pair_drop;
  logic        rec_missing;
  logic        rec_event;
  logic        out_last;
  logic        out_empty;
  logic        frame_start;
  logic        pipe_rst;
  logic        abort;
  logic        en_vert;
  logic        en_linebuf;
  logic        en_horz;
  logic        en_out;
  logic        en_dir;
  logic        en_filter;

  ppf_frame_ctrl u_frame_ctrl (
    .clk             (core_clk),
    .rst             (core_rst),
    .pix_in_data     (pix_in_data),
    .pix_in_valid    (pix_in_valid),
    .pix_in_sof      (pix_in_sof),
    .pix_in_tag      (pix_in_tag),
    .pix_in_ready    (pix_in_ready),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .pair_req        (pair_req),
    .pair_tag        (pair_tag),
    .pair_start      (pair_start),
    .pair_drop       (pair_drop),
    .rec_missing     (rec_missing),
    .rec_event       (rec_event),
    .cfg_enable      (cfg_enable),
    .cfg_cdef_en     (cfg_cdef_en),
    .cfg_total_beats (cfg_total_beats),
    .cfg_pending     (cfg_pending),
    .cfg_apply       (cfg_apply),
    .out_last        (out_last),
    .out_empty       (out_empty),
    .frame_start     (frame_start),
    .frame_active    (frame_active),
    .pipe_rst        (pipe_rst),
    .abort           (abort),
    .en_vert         (en_vert),
    .en_linebuf      (en_linebuf),
    .en_horz         (en_horz),
    .en_out          (en_out),
    .en_dir          (en_dir),
    .en_filter       (en_filter),
    .ev_frame_done   (ev_frame_done),
    .ev_resync       (ev_resync)
  );

  logic         vprm_valid;
  logic         vprm_ready;
  logic [359:0] vprm_data;
  logic         hprm_valid;
  logic         hprm_ready;
  logic [359:0] hprm_data;
  logic         cprm_valid;
  logic         cprm_ready;
  logic [103:0] cprm_data;

  ppf_side_unpack u_side_unpack (
    .clk             (core_clk),
    .rst             (core_rst),
    .side_in_data    (side_in_data),
    .side_in_valid   (side_in_valid),
    .side_in_sof     (side_in_sof),
    .side_in_ready   (side_in_ready),
    .pair_req        (pair_req),
    .pair_tag        (pair_tag),
    .pair_start      (pair_start),
    .pair_drop       (pair_drop),
    .rec_missing     (rec_missing),
    .rec_event       (rec_event),
    .frame_start     (frame_start),
    .abort           (abort),
    .cfg_strips      (cfg_strips),
    .cfg_sbrows      (cfg_sbrows),
    .cfg_last_rows   (cfg_last_rows),
    .cfg_cdef_en     (cfg_cdef_en),
    .cfg_intra_delta (cfg_intra_delta),
    .vprm_valid      (vprm_valid),
    .vprm_ready      (vprm_ready),
    .vprm_data       (vprm_data),
    .hprm_valid      (hprm_valid),
    .hprm_ready      (hprm_ready),
    .hprm_data       (hprm_data),
    .cprm_valid      (cprm_valid),
    .cprm_ready      (cprm_ready),
    .cprm_data       (cprm_data)
  );

  // Root clock gates
  logic clk_vert;
  logic clk_linebuf;
  logic clk_horz;
  logic clk_out;
  logic clk_dir;
  logic clk_filter;

  ppf_clock_gate u_cg_vert (
    .clk     (core_clk),
    .en      (en_vert),
    .test_en (scan_en),
    .gclk    (clk_vert)
  );

  ppf_clock_gate u_cg_linebuf (
    .clk     (core_clk),
    .en      (en_linebuf),
    .test_en (scan_en),
    .gclk    (clk_linebuf)
  );

  ppf_clock_gate u_cg_horz (
    .clk     (core_clk),
    .en      (en_horz),
    .test_en (scan_en),
    .gclk    (clk_horz)
  );

  ppf_clock_gate u_cg_out (
    .clk     (core_clk),
    .en      (en_out),
    .test_en (scan_en),
    .gclk    (clk_out)
  );

  ppf_clock_gate u_cg_dir (
    .clk     (core_clk),
    .en      (en_dir),
    .test_en (scan_en),
    .gclk    (clk_dir)
  );

  ppf_clock_gate u_cg_filter (
    .clk     (core_clk),
    .en      (en_filter),
    .test_en (scan_en),
    .gclk    (clk_filter)
  );

  // Vertical-edge pass
  logic        vout_valid;
  logic        vout_ready;
  logic [39:0] vout_data;

  ppf_dbk_vert u_dbk_vert (
    .clk           (clk_vert),
    .rst           (pipe_rst),
    .cfg_strips    (cfg_strips),
    .cfg_sbrows    (cfg_sbrows),
    .cfg_last_rows (cfg_last_rows),
    .cfg_sharpness (cfg_sharpness),
    .in_valid      (pix_valid),
    .in_ready      (pix_ready),
    .in_data       (pix_data),
    .prm_valid     (vprm_valid),
    .prm_ready     (vprm_ready),
    .prm_data      (vprm_data),
    .out_valid     (vout_valid),
    .out_ready     (vout_ready),
    .out_data      (vout_data)
  );

  // Line buffers
  logic         hin_valid;
  logic         hin_ready;
  logic [39:0]  hin_data;
  logic         hout_valid;
  logic         hout_ready;
  logic [39:0]  hout_data;
  logic         hout_move;
  logic         cout_valid;
  logic         cout_ready;
  logic [39:0]  cout_data;
  logic         fin_valid;
  logic         fin_ready;
  logic [39:0]  fin_data;
  logic         fout_valid;
  logic         fout_ready;
  logic [39:0]  fout_data;
  logic         tap_valid;
  logic         tap_ready;
  logic [559:0] tap_data;

  ppf_linebuf u_linebuf (
    .clk           (clk_linebuf),
    .rst           (pipe_rst),
    .cfg_strips    (cfg_strips),
    .cfg_sbrows    (cfg_sbrows),
    .cfg_last_rows (cfg_last_rows),
    .cfg_cdef_en   (cfg_cdef_en),
    .vin_valid     (vout_valid),
    .vin_ready     (vout_ready),
    .vin_data      (vout_data),
    .hin_valid     (hin_valid),
    .hin_ready     (hin_ready),
    .hin_data      (hin_data),
    .hsnoop_valid  (hout_move),
    .hsnoop_data   (hout_data),
    .fin_valid     (fin_valid),
    .fin_ready     (fin_ready),
    .fin_data      (fin_data),
    .fout_valid    (fout_valid),
    .fout_ready    (fout_ready),
    .fout_data     (fout_data),
    .tap_valid     (tap_valid),
    .tap_ready     (tap_ready),
    .tap_data      (tap_data)
  );

  // Horizontal-edge pass
  ppf_dbk_horz u_dbk_horz (
    .clk           (clk_horz),
    .rst           (pipe_rst),
    .cfg_strips    (cfg_strips),
    .cfg_sbrows    (cfg_sbrows),
    .cfg_last_rows (cfg_last_rows),
    .cfg_sharpness (cfg_sharpness),
    .in_valid      (hin_valid),
    .in_ready      (hin_ready),
    .in_data       (hin_data),
    .prm_valid     (hprm_valid),
    .prm_ready     (hprm_ready),
    .prm_data      (hprm_data),
    .out_valid     (hout_valid),
    .out_ready     (hout_ready),
    .out_data      (hout_data)
  );

  assign hout_move = hout_valid & hout_ready;

  // Deringer, bypassed while CDEF_EN is 0
  logic       cin_valid;
  logic       cin_ready;
  logic       dir_valid;
  logic [7:0] dir_data;

  assign cin_valid  = hout_valid & cfg_cdef_en;
  assign hout_ready = cfg_cdef_en ? cin_ready : fin_ready;

  ppf_cdef_dir u_cdef_dir (
    .clk           (clk_dir),
    .rst           (pipe_rst),
    .cfg_strips    (cfg_strips),
    .cfg_sbrows    (cfg_sbrows),
    .cfg_last_rows (cfg_last_rows),
    .blk_valid     (hout_move & cfg_cdef_en),
    .blk_data      (hout_data),
    .dir_valid     (dir_valid),
    .dir_data      (dir_data)
  );

  ppf_cdef_filter u_cdef_filter (
    .clk           (clk_filter),
    .rst           (pipe_rst),
    .cfg_strips    (cfg_strips),
    .cfg_sbrows    (cfg_sbrows),
    .cfg_last_rows (cfg_last_rows),
    .cfg_damping   (cfg_damping),
    .in_valid      (cin_valid),
    .in_ready      (cin_ready),
    .in_data       (hout_data),
    .prm_valid     (cprm_valid),
    .prm_ready     (cprm_ready),
    .prm_data      (cprm_data),
    .dir_valid     (dir_valid),
    .dir_data      (dir_data),
    .tap_valid     (tap_valid),
    .tap_ready     (tap_ready),
    .tap_data      (tap_data),
    .out_valid     (cout_valid),
    .out_ready     (cout_ready),
    .out_data      (cout_data)
  );

  assign fin_valid  = cfg_cdef_en ? cout_valid : hout_valid;
  assign fin_data   = cfg_cdef_en ? cout_data : hout_data;
  assign cout_ready = fin_ready & cfg_cdef_en;

  // Output stage
  ppf_out u_out (
    .clk             (clk_out),
    .rst             (core_rst),
    .in_valid        (fout_valid),
    .in_ready        (fout_ready),
    .in_data         (fout_data),
    .frame_start     (frame_start),
    .abort           (abort),
    .cfg_total_beats (cfg_total_beats),
    .pix_out_data    (pix_out_data),
    .pix_out_valid   (pix_out_valid),
    .pix_out_sof     (pix_out_sof),
    .pix_out_ready   (pix_out_ready),
    .out_last        (out_last),
    .out_empty       (out_empty)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
