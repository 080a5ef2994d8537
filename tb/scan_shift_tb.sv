// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int APB_CHAIN = 15;

  logic        core_clk;
  logic        apb_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  int          length [CHAINS];
  bit          inverts [CHAINS];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          first_error [CHAINS];
  logic [31:0] sent [CHAINS];
  logic [31:0] expected [CHAINS];

  ppf dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .apb_clk       (apb_clk),
    .apb_rst_n     (1'b1),
    .pix_in_data   (40'd0),
    .pix_in_valid  (1'b0),
    .pix_in_ready  (),
    .pix_in_sof    (1'b0),
    .pix_in_tag    (4'd0),
    .side_in_data  (64'd0),
    .side_in_valid (1'b0),
    .side_in_ready (),
    .side_in_sof   (1'b0),
    .pix_out_data  (),
    .pix_out_valid (),
    .pix_out_ready (1'b0),
    .pix_out_sof   (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .apb_irq       (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run both clocks at the shift rate
  // The APB clock is offset so that the two domains never share an edge.
  initial begin
    core_clk = 1'b1;
    forever #5 core_clk = !core_clk;
  end

  initial begin
    apb_clk = 1'b1;
    #2.5;
    forever #5 apb_clk = !apb_clk;
  end

  // Step a 32-bit Galois LFSR
  function automatic logic [31:0] next_state(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA3000000 : state >> 1;
  endfunction

  // Shift the chains of one clock domain
  // Each chain takes as many pattern bits as it has flops. The bit driven in cycle c leaves the chain after the
  // posedge of cycle c + length - 1, inverted if the chain has an odd number of inverting stages.
  task automatic shift_domain(input bit apb_domain, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (apb_domain)
        @(negedge apb_clk);
      else
        @(negedge core_clk);

      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if ((chain == APB_CHAIN) == apb_domain && cycle >= length[chain] && checked[chain] < length[chain]) begin
            if (scan_out[chain] !== (expected[chain][0] ^ inverts[chain])) begin
              if (errors[chain] == 0)
                first_error[chain] = checked[chain];
              errors[chain]++;
            end
            checked[chain]++;
            expected[chain] = next_state(expected[chain]);
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == APB_CHAIN) == apb_domain) begin
          scan_in[chain] = cycle < length[chain] ? sent[chain][0] : 1'b0;
          sent[chain] = next_state(sent[chain]);
        end
      end

      if (cycle % 1000 == 0) begin
        $display("scan_shift_tb: %s cycle %0d of %0d", apb_domain ? "apb_clk" : "core_clk", cycle, cycles);
        $fflush();
      end
    end
  endtask

  int    file;
  int    index;
  int    fields;
  int    core_cycles;
  int    apb_cycles;
  string chain_file;

  initial begin
    // Read the traced chains
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_shift_tb: ERROR no +chains=FILE given");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("scan_shift_tb: ERROR cannot open %s", chain_file);
      $finish;
    end
    core_cycles = 0;
    apb_cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fields = $fscanf(file, "%d %d %d\n", index, length[chain], inverts[chain]);
      if (fields != 3 || index != chain || length[chain] < 1) begin
        $display("scan_shift_tb: ERROR bad line %0d in %s", chain, chain_file);
        $finish;
      end
      if (chain == APB_CHAIN)
        apb_cycles = 2 * length[chain] + 1;
      else if (2 * length[chain] + 1 > core_cycles)
        core_cycles = 2 * length[chain] + 1;
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      sent[chain] = 32'h1234567 + 32'h9E3779B9 * (chain + 1);
      expected[chain] = sent[chain];
    end
    $fclose(file);
    scan_in = 16'd0;

    // Shift both domains at once
    fork
      shift_domain(1'b0, core_cycles);
      shift_domain(1'b1, apb_cycles);
    join

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_shift_tb: chain %0d length %0d checked %0d errors %0d first_error_bit %0d",
               chain, length[chain], checked[chain], errors[chain], first_error[chain]);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
