// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam int MIN_RESET_CYCLES = 4;
  localparam int CORE_OUTPUTS = 4;
  localparam int APB_OUTPUTS = 3;
  localparam int OUTPUTS = CORE_OUTPUTS + APB_OUTPUTS + 16;

  logic        core_clk;
  logic        apb_clk;
  logic        core_rst_n;
  logic        apb_rst_n;

  logic        pix_in_ready;
  logic        side_in_ready;
  logic [39:0] pix_out_data;
  logic        pix_out_valid;
  logic        pix_out_sof;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic [15:0] scan_out;

  ppf dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .pix_in_data   (40'd0),
    .pix_in_valid  (1'b0),
    .pix_in_ready  (pix_in_ready),
    .pix_in_sof    (1'b0),
    .pix_in_tag    (4'd0),
    .side_in_data  (64'd0),
    .side_in_valid (1'b0),
    .side_in_ready (side_in_ready),
    .side_in_sof   (1'b0),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (1'b0),
    .pix_out_sof   (pix_out_sof),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Run the clocks at their functional rates
  // The APB clock is offset by a fraction of a core cycle so that the domains never share an edge.
  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = !core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #0.3;
    forever #5 apb_clk = !apb_clk;
  end

  string names [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    unknown_cycles [OUTPUTS];
  int    sampled [OUTPUTS];
  bit    hold_reset;
  bit    core_checking;
  bit    apb_checking;
  int    core_cycle;
  int    apb_cycle;
  int    core_cycles;
  int    apb_cycles;
  int    core_reset_cycles;
  int    apb_reset_cycles;

  // Record one sampled output
  function automatic void sample(input int index, input logic value, input int cycle);
    sampled[index]++;
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0)
        first_unknown[index] = cycle;
      unknown_cycles[index]++;
    end
  endfunction

  // Sample the core outputs after every core_clk edge
  always @(negedge core_clk) begin
    if (core_checking) begin
      sample(0, pix_in_ready, core_cycle);
      sample(1, side_in_ready, core_cycle);
      sample(2, pix_out_valid, core_cycle);
      sample(3, pix_out_sof, core_cycle);
      for (int bit_index = 0; bit_index < 16; bit_index++)
        sample(CORE_OUTPUTS + APB_OUTPUTS + bit_index, scan_out[bit_index], core_cycle);
      core_cycle++;
    end
  end

  // Sample the APB outputs after every apb_clk edge
  always @(negedge apb_clk) begin
    if (apb_checking) begin
      sample(4, apb_pready, apb_cycle);
      sample(5, apb_pslverr, apb_cycle);
      sample(6, apb_irq, apb_cycle);
      apb_cycle++;
    end
  end

  // Pulse one reset pin
  // Checking starts in the first cycle after the pin rises, which is cycle 0 in the report.
  task automatic pulse_core_reset();
    core_rst_n = hold_reset ? 1'b1 : 1'b0;
    repeat (core_reset_cycles) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    core_checking = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    apb_rst_n = hold_reset ? 1'b1 : 1'b0;
    repeat (apb_reset_cycles) @(posedge apb_clk);
    #2;
    apb_rst_n = 1'b1;
    @(posedge apb_clk);
    apb_checking = 1'b1;
  endtask

  initial begin
    names = '{"pix_in_ready", "side_in_ready", "pix_out_valid", "pix_out_sof",
              "apb_pready", "apb_pslverr", "apb_irq",
              "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
              "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]",
              "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]",
              "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]"};
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
      sampled[index] = 0;
    end
    core_checking = 1'b0;
    apb_checking = 1'b0;
    core_cycle = 0;
    apb_cycle = 0;
    if (!$value$plusargs("apb_cycles=%d", apb_cycles))
      apb_cycles = 300;
    core_cycles = 10 * apb_cycles;
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles))
      core_reset_cycles = MIN_RESET_CYCLES;
    if (!$value$plusargs("apb_reset_cycles=%d", apb_reset_cycles))
      apb_reset_cycles = MIN_RESET_CYCLES;

    // Reset both domains, unless the selftest holds the pins high
    // The release goes shortly after a rising edge so that the synchronizer never samples it on the edge.
    hold_reset = $test$plusargs("no_reset");
    if (hold_reset)
      $display("four_state_tb: reset pins held high, the run must show unknown outputs");
    $display("four_state_tb: reset pulse of %0d core_clk and %0d apb_clk cycles", core_reset_cycles, apb_reset_cycles);
    fork
      pulse_core_reset();
      pulse_apb_reset();
    join
    $display("four_state_tb: resets released at %0.1f ns", $realtime);

    // Run the idle block
    while (core_cycle < core_cycles || apb_cycle < apb_cycles) begin
      @(posedge apb_clk);
      if (apb_cycle % 50 == 0) begin
        $display("four_state_tb: core_clk cycle %0d, apb_clk cycle %0d", core_cycle, apb_cycle);
        $fflush();
      end
    end

    // Report each output
    for (int index = 0; index < OUTPUTS; index++)
      $display("four_state_tb: output %s sampled %0d unknown %0d first_unknown_cycle %0d",
               names[index], sampled[index], unknown_cycles[index], first_unknown[index]);
    $display("four_state_tb: done");
    $finish;
  end

endmodule
