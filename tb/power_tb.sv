// Activity window for power runs

`timescale 1ns / 1ps

module power_tb;

  ppf_tb bench ();

  // Window limits
  // A stream window opens at input beat 1,024, once the pipeline (a little over two strips of 192 beats) is
  // full. Full load then lasts 50,000 cycles. Partial load opens at beat 1,024 of the second frame and closes
  // at that frame's last beat. The idle window opens 1,000 cycles after the last APB access and lasts 16,000
  // cycles, which ends inside the bench's 20,000 idle cycles.
  localparam longint FILL_BEATS = 1024;
  localparam longint FULL_WINDOW_CYCLES = 50000;
  localparam longint IDLE_SETTLE_CYCLES = 1000;
  localparam longint IDLE_WINDOW_CYCLES = 16000;

  // Window rules
  // Full load takes a beat in at least 80% of its cycles. Partial load takes beats at half the port's rate of
  // one beat a cycle, within 10%. The APB clock has a rising edge every 10 core cycles.
  localparam real FULL_MIN_BEAT_SHARE = 0.80;
  localparam real PARTIAL_MIN_BEAT_SHARE = 0.45;
  localparam real PARTIAL_MAX_BEAT_SHARE = 0.55;
  localparam longint APB_CYCLE_RATIO = 10;

  string test_name = "workload";
  string window_name = "";
  string fault_name = "";
  string saif_name = "power.saif";
  longint cycle = 0;
  longint beats = 0;
  longint quiet_cycles = 0;
  longint open_cycle = 0;
  longint open_beats = 0;
  longint open_limit = 0;
  longint close_limit = 0;
  longint apb_edges = 0;
  longint sram_enables = 0;
  longint sram_accesses = 0;
  bit window_done = 1'b0;
  int failures = 0;

  // Window marker
  // It is high for exactly the dumped time, which the activity file takes as its duration.
  bit window_open = 1'b0;

  // Failed rules, each reported once
  bit source_idle_seen = 1'b0;
  bit scaler_stall_seen = 1'b0;
  bit deringer_seen = 1'b0;
  bit input_seen = 1'b0;
  bit apb_seen = 1'b0;
  bit sram_seen = 1'b0;

  // Pick the window for the run
  // +power_window gives another run's window and +power_fault a broken one, for the self-test alone.
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("power_window=%s", window_name))
      window_name = test_name;
    if (!$value$plusargs("power_fault=%s", fault_name))
      fault_name = "";
    if (!$value$plusargs("saif=%s", saif_name))
      saif_name = "power.saif";
    if (window_name != "workload" && window_name != "partial" && window_name != "idle") begin
      $display("POWER WINDOW ERROR: no window for run '%s'", window_name);
      $finish;
    end
    if (fault_name != "" && fault_name != "idle_at_reset" && fault_name != "apb_clock_stopped") begin
      $display("POWER WINDOW ERROR: unknown fault '%s'", fault_name);
      $finish;
    end
    $display("power window %s for run %s%s, activity to %s", window_name, test_name,
             fault_name != "" ? {" with fault ", fault_name} : "", saif_name);
  end

  // Report a broken rule
  function automatic void window_error(input string message);
    failures++;
    $display("POWER WINDOW ERROR: %s window, cycle %0d: %s", window_name, cycle, message);
  endfunction

  // Start the activity dump
  task automatic open_window();
    window_open = 1'b1;
    open_cycle = cycle;
    open_beats = beats;
    apb_edges = 0;
    $display("POWER WINDOW OPEN run %s cycle %0d beat %0d at %0d ps", test_name, cycle, beats,
             longint'($realtime * 1000.0));
    if (window_name == "idle" && !bench.ctrl_shadow[0])
      window_error("the block is not configured (CTRL.ENABLE is 0)");
    if (window_name == "idle" && sram_enables > 0)
      window_error($sformatf("%0d SRAM chip enables are high as the window opens", sram_enables));
    if (saif_name != "none") begin
      $dumpfile(saif_name);
      $dumpvars(0, bench.dut);
    end
  endtask

  // End the run with the window, because the SAIF writer closes its file only when the simulation ends
  task automatic close_window();
    longint cycles;
    real share;
    window_done = 1'b1;
    cycles = cycle - open_cycle;
    share = real'(beats - open_beats) / real'(cycles);
    $display("POWER WINDOW CLOSED run %s cycle %0d beat %0d at %0d ps, %0d cycles, %0d beats, %0d SRAM accesses",
             test_name, cycle, beats, longint'($realtime * 1000.0), cycles, beats - open_beats, sram_accesses);
    $display("power window: %0d beats checked, %0d skipped so far, beats in %0.3f of the cycles, %0d APB edges",
             bench.beats_checked, bench.beats_skipped, share, apb_edges);

    // Check the rates and the clocks over the whole window
    if (window_name == "workload" && share < FULL_MIN_BEAT_SHARE)
      window_error($sformatf("beats enter in %0.3f of the cycles, under %0.2f", share, FULL_MIN_BEAT_SHARE));
    if (window_name == "partial" && (share < PARTIAL_MIN_BEAT_SHARE || share > PARTIAL_MAX_BEAT_SHARE))
      window_error($sformatf("beats enter in %0.3f of the cycles, not half the port's rate (%0.2f to %0.2f)", share,
                             PARTIAL_MIN_BEAT_SHARE, PARTIAL_MAX_BEAT_SHARE));
    if (window_name == "idle" && apb_edges < cycles / APB_CYCLE_RATIO - 1)
      window_error($sformatf("apb_clk rose %0d times in %0d core cycles", apb_edges, cycles));
    if (failures > 0)
      $display("POWER WINDOW FAILED: %0d rules broken", failures);
    $finish;
  endtask

  // Count the SRAM chip enables that are high
  function automatic void sram_enable_changed(input bit level);
    if (level) begin
      sram_enables++;
      if (window_open && window_name == "idle" && !sram_seen) begin
        sram_seen = 1'b1;
        window_error("an SRAM chip enable rose");
      end
    end else
      sram_enables--;
  endfunction

  // Count the macro cycles with the chip enable high
  function automatic void sram_clocked(input bit enabled);
    if (window_open && !window_done && enabled)
      sram_accesses++;
  endfunction

  always @(posedge bench.apb_clk)
    if (window_open)
      apb_edges++;

  // Stop the APB clock in the idle window, for the self-test
  always @(posedge window_open)
    if (fault_name == "apb_clock_stopped")
      force bench.apb_clk = 1'b0;

  // Count cycles, input beats and APB quiet time, and check every cycle of the window
  always @(posedge bench.core_clk) begin
    cycle = cycle + 1;
    if (bench.core_rst_n && bench.pix_in_valid && bench.pix_in_ready)
      beats = beats + 1;
    if (bench.apb_psel)
      quiet_cycles = 0;
    else
      quiet_cycles = quiet_cycles + 1;

    if (window_open && window_name == "workload") begin
      if (!bench.pix_in_valid && !source_idle_seen) begin
        source_idle_seen = 1'b1;
        window_error("the pixel source offers no beat");
      end
      if (!bench.pix_out_ready && !scaler_stall_seen) begin
        scaler_stall_seen = 1'b1;
        window_error("the scaler is not ready");
      end
    end
    if (window_open && window_name != "idle" && bench.pix_frame < bench.frame_count && !deringer_seen &&
        bench.frame_ctrl[bench.pix_frame][1] != (window_name == "workload")) begin
      deringer_seen = 1'b1;
      if (window_name == "workload")
        window_error($sformatf("frame %0d has the deringer bypassed", bench.pix_frame));
      else
        window_error($sformatf("frame %0d has the deringer on", bench.pix_frame));
    end
    if (window_open && window_name == "idle") begin
      if ((bench.pix_in_valid || bench.side_in_valid) && !input_seen) begin
        input_seen = 1'b1;
        window_error("a pixel beat or a record is offered");
      end
      if (bench.apb_psel && !apb_seen) begin
        apb_seen = 1'b1;
        window_error("an APB access is made");
      end
    end

    if (!window_done && (window_name == "workload" || window_name == "partial")) begin
      if (bench.frame_count < (window_name == "partial" ? 2 : 1)) begin
        $display("POWER WINDOW ERROR: run %s has %0d frames, too few for the %s window", test_name, bench.frame_count,
                 window_name);
        $finish;
      end
      if (window_name == "workload") begin
        open_limit = FILL_BEATS;
        close_limit = open_cycle + FULL_WINDOW_CYCLES;
      end else begin
        open_limit = longint'(bench.frame_beats[0]) + FILL_BEATS;
        close_limit = longint'(bench.frame_beats[0]) + longint'(bench.frame_beats[1]);
      end
      if (!window_open && beats >= open_limit)
        open_window();
      if (window_open && (window_name == "workload" ? cycle >= close_limit : beats >= close_limit))
        close_window();
    end

    if (!window_done && window_name == "idle") begin
      if (!window_open && bench.x_checks_on &&
          (quiet_cycles >= IDLE_SETTLE_CYCLES || fault_name == "idle_at_reset"))
        open_window();
      if (window_open && cycle - open_cycle >= IDLE_WINDOW_CYCLES)
        close_window();
    end
  end

  // Catch a run that ends inside its window
  final
    if (!window_done && window_open)
      $display("POWER WINDOW ERROR: %s window: the run ended %0d cycles into it, before the window closed",
               window_name, cycle - open_cycle);

endmodule

// SRAM chip enable monitor, placed in every macro model
module power_sram_monitor (
  input logic clk,
  input logic ce_in
);

  bit high = 1'b0;

  always @(ce_in)
    if ((ce_in === 1'b1) != high) begin
      high = ce_in === 1'b1;
      power_tb.sram_enable_changed(high);
    end

  always @(posedge clk)
    power_tb.sram_clocked(ce_in === 1'b1);

endmodule

bind fakeram_256x128 power_sram_monitor sram_monitor (.clk(clk), .ce_in(ce_in));
