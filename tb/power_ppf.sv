// Netlist shell for power runs

`timescale 1ns / 1ps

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

  // Delayed inputs
  // The build stops with an internal error of Verilator 5.046 (V3Localize) when a traced cell pin is the same
  // variable that one of the bench's forked tasks writes. A 1 ps delay gives every input its own variable. The
  // bench drives inputs at falling edges only, so no flip-flop sees a difference.
  logic        core_rst_n_delayed;
  logic        apb_rst_n_delayed;
  logic [39:0] pix_in_data_delayed;
  logic        pix_in_valid_delayed;
  logic        pix_in_sof_delayed;
  logic [3:0]  pix_in_tag_delayed;
  logic [63:0] side_in_data_delayed;
  logic        side_in_valid_delayed;
  logic        side_in_sof_delayed;
  logic        pix_out_ready_delayed;
  logic        apb_psel_delayed;
  logic        apb_penable_delayed;
  logic        apb_pwrite_delayed;
  logic [11:0] apb_paddr_delayed;
  logic [31:0] apb_pwdata_delayed;
  logic        scan_en_delayed;
  logic        test_mode_delayed;
  logic [15:0] scan_in_delayed;

  assign #1ps core_rst_n_delayed = core_rst_n;
  assign #1ps apb_rst_n_delayed = apb_rst_n;
  assign #1ps pix_in_data_delayed = pix_in_data;
  assign #1ps pix_in_valid_delayed = pix_in_valid;
  assign #1ps pix_in_sof_delayed = pix_in_sof;
  assign #1ps pix_in_tag_delayed = pix_in_tag;
  assign #1ps side_in_data_delayed = side_in_data;
  assign #1ps side_in_valid_delayed = side_in_valid;
  assign #1ps side_in_sof_delayed = side_in_sof;
  assign #1ps pix_out_ready_delayed = pix_out_ready;
  assign #1ps apb_psel_delayed = apb_psel;
  assign #1ps apb_penable_delayed = apb_penable;
  assign #1ps apb_pwrite_delayed = apb_pwrite;
  assign #1ps apb_paddr_delayed = apb_paddr;
  assign #1ps apb_pwdata_delayed = apb_pwdata;
  assign #1ps scan_en_delayed = scan_en;
  assign #1ps test_mode_delayed = test_mode;
  assign #1ps scan_in_delayed = scan_in;

  // Netlist, renamed from ppf
  ppf_netlist u_netlist (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_delayed),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n_delayed),
    .pix_in_data   (pix_in_data_delayed),
    .pix_in_valid  (pix_in_valid_delayed),
    .pix_in_ready  (pix_in_ready),
    .pix_in_sof    (pix_in_sof_delayed),
    .pix_in_tag    (pix_in_tag_delayed),
    .side_in_data  (side_in_data_delayed),
    .side_in_valid (side_in_valid_delayed),
    .side_in_ready (side_in_ready),
    .side_in_sof   (side_in_sof_delayed),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready_delayed),
    .pix_out_sof   (pix_out_sof),
    .apb_psel      (apb_psel_delayed),
    .apb_penable   (apb_penable_delayed),
    .apb_pwrite    (apb_pwrite_delayed),
    .apb_paddr     (apb_paddr_delayed),
    .apb_pwdata    (apb_pwdata_delayed),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (scan_en_delayed),
    .test_mode     (test_mode_delayed),
    .scan_in       (scan_in_delayed),
    .scan_out      (scan_out)
  );

endmodule
