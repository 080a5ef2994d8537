// Activity window for power runs

`timescale 1ns / 1ps

module power_tb;

  ppf_tb bench ();

  // Window limits
  // A stream window opens at beat 1,024 of the second frame, once the pipeline (a little over two strips of
  // 192 beats) is full, and closes at that frame's last beat. The idle window opens 1,000 cycles after the last
  // APB access and lasts 16,000 cycles, which ends inside the bench's 20,000 idle cycles.
  localparam longint FILL_BEATS = 1024;
  localparam longint IDLE_SETTLE_CYCLES = 1000;
  localparam longint IDLE_WINDOW_CYCLES = 16000;

  string test_name = "workload";
  string saif_name = "power.saif";
  longint cycle = 0;
  longint beats = 0;
  longint quiet_cycles = 0;
  longint open_cycle = 0;
  longint open_beats = 0;
  longint open_limit = 0;
  longint close_limit = 0;
  bit window_done = 1'b0;

  // Window marker
  // It is high for exactly the dumped time, which the activity file takes as its duration.
  bit window_open = 1'b0;

  // Pick the window for the run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("saif=%s", saif_name))
      saif_name = "power.saif";
    if (test_name != "workload" && test_name != "partial" && test_name != "idle") begin
      $display("POWER WINDOW ERROR: no window for run '%s'", test_name);
      $finish;
    end
    $display("power window for run %s, activity to %s", test_name, saif_name);
  end

  // Start the activity dump
  task automatic open_window();
    window_open = 1'b1;
    open_cycle = cycle;
    open_beats = beats;
    $display("POWER WINDOW OPEN run %s cycle %0d beat %0d at %0d ps", test_name, cycle, beats,
             longint'($realtime * 1000.0));
    $dumpfile(saif_name);
    $dumpvars(0, bench.dut);
  endtask

  // End the run with the window, because the SAIF writer closes its file only when the simulation ends
  task automatic close_window();
    window_done = 1'b1;
    $display("POWER WINDOW CLOSED run %s cycle %0d beat %0d at %0d ps, %0d cycles, %0d beats", test_name, cycle,
             beats, longint'($realtime * 1000.0), cycle - open_cycle, beats - open_beats);
    $display("power window: %0d beats checked, %0d skipped so far", bench.beats_checked, bench.beats_skipped);
    $finish;
  endtask

  // Count cycles, input beats and APB quiet time
  always @(posedge bench.core_clk) begin
    cycle = cycle + 1;
    if (bench.core_rst_n && bench.pix_in_valid && bench.pix_in_ready)
      beats = beats + 1;
    if (bench.apb_psel)
      quiet_cycles = 0;
    else
      quiet_cycles = quiet_cycles + 1;

    if (!window_done && (test_name == "workload" || test_name == "partial")) begin
      if (bench.frame_count < 2) begin
        $display("POWER WINDOW ERROR: run %s has %0d frames, the window needs two", test_name, bench.frame_count);
        $finish;
      end
      open_limit = longint'(bench.frame_beats[0]) + FILL_BEATS;
      close_limit = longint'(bench.frame_beats[0]) + longint'(bench.frame_beats[1]);
      if (!window_open && beats >= open_limit)
        open_window();
      if (window_open && beats >= close_limit)
        close_window();
    end

    if (!window_done && test_name == "idle") begin
      if (!window_open && bench.x_checks_on && bench.frame_count == 0 && bench.pix_done &&
          quiet_cycles >= IDLE_SETTLE_CYCLES)
        open_window();
      if (window_open && cycle - open_cycle >= IDLE_WINDOW_CYCLES)
        close_window();
    end
  end

endmodule
