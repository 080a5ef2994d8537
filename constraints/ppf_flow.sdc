# PPF implementation constraints

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Double the margin on the SRAM, which has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# Reference pins
# Each search for the clock pin nearest the mean arrival times the whole block, so it is done once a clock.
set core_reference [at_mean_arrival core_clk]
set apb_reference [at_mean_arrival apb_clk]

# core_clk: decoder streams
set decoder_inputs [get_ports {pix_in_* side_in_*} -filter "direction == input"]
set decoder_outputs [get_ports {pix_in_ready side_in_ready}]
set_input_delay {*}$core_reference -max 450 $decoder_inputs
set_input_delay {*}$core_reference -min 0 $decoder_inputs
set_output_delay {*}$core_reference -max 450 $decoder_outputs
set_output_delay {*}$core_reference -min 0 $decoder_outputs

# core_clk: scaler output
set scaler_inputs [get_ports pix_out_ready]
set scaler_outputs [get_ports {pix_out_data* pix_out_valid pix_out_sof}]
set_input_delay {*}$core_reference -max 400 $scaler_inputs
set_input_delay {*}$core_reference -min 0 $scaler_inputs
set_output_delay {*}$core_reference -max 400 $scaler_outputs
set_output_delay {*}$core_reference -min 0 $scaler_outputs

# core_clk: scan chains 0 to 14 and the test controls
# The flow runs the functional clocks with scan_en and test_mode free, so that repair also sees the shift paths.
# Shift runs at a tenth of this clock, so 40% of the period outside matches the 4 ns shift budget.
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_reference -max 400 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 400 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs

# scan_en and test_mode are static in each mode, where sign-off holds them by case analysis, and change only between
# shift and capture. Both reach the two clock domains, so in place of the crossing bounds below each gets a bound of
# one shift period (10 ns), and no hold check.
set_max_delay 10000 -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# core_clk: reset
# core_rst_n is asynchronous to core_clk and enters a two-flop synchronizer. The zero input delay only ties the port
# to its domain. Because the flow leaves test_mode free, the pin also reaches every synchronous reset through the
# test_mode bypass, which is used only in scan at the 10 ns shift period. The bound is therefore one shift period.
# Sign-off's functional mode holds test_mode low and keeps the one-period bound on the synchronizer input. Hold is
# kept against the zero input delay: in the shift mode the pin is plain data through the test_mode bypass, and
# sign-off times its hold there. With hold dropped here, r13's sign-off found core_rst_n to u_core_rst_sync/meta
# 20.2 ps short in the shift mode at every corner, a path that the flow had never repaired.
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]

# apb_clk: APB3
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_reference -max 4500 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4500 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# apb_clk: scan chain 15
set_input_delay {*}$apb_reference -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_reference -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[15]}]

# apb_clk: reset
# apb_rst_n is asynchronous to apb_clk and enters a two-flop synchronizer. Its bound and hold are set as on core_rst_n
# and for the same reasons.
set_input_delay {*}$apb_reference 0 [get_ports apb_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]

# Resets and outputs
# A reset pin reaches the ready, valid and interrupt outputs only through the test_mode bypass, which exists in shift
# alone. Sign-off times that path with the shift budgets, and here the reset bound would subtract the full output
# budget from it, so the path is left out.
set_false_path -from [get_ports {core_rst_n apb_rst_n}] -to [all_outputs]

# Crossings between apb_clk and core_clk
# Every path between the clocks passes ppf_cfg_sync, where configuration and status cross by toggle handshake through
# ppf_sync. The exceptions name the clocks rather than the registers, because the scan swap replaces every flop.
# Bound each bit to one core_clk period, the faster clock's, so a bus settles before its toggle has passed two
# synchronizer flops. Hold is dropped because the launch and capture clocks have no phase relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The status path back to apb_clk is bounded and released from hold for the same reasons.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
