# PPF scan shift mode

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Mode
# Scan shift is on and test_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# core_clk: every port but the clocks and the APB domain
# Chains 0 to 14 shift in core_clk. The resets are plain data here, because test_mode bypasses their synchronizers.
set core_inputs [get_ports {pix_in_* side_in_* pix_out_ready core_rst_n scan_en test_mode} -filter "direction == input"]
set core_outputs [get_ports {pix_in_ready side_in_ready pix_out_data* pix_out_valid pix_out_sof}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_reference -max 4000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 4000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# apb_clk: APB3, its reset and chain 15
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_rst_n scan_in[15]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq scan_out[15]}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# Crossings between apb_clk and core_clk
# Every path between the clocks passes ppf_cfg_sync, where configuration and status cross by toggle handshake through
# ppf_sync. The exceptions name the clocks rather than the registers, because the scan swap replaces every flop.
# The clocks stay asynchronous in shift. Bound each crossing bit to one functional core_clk period, the tighter of
# the two, so a bus settles before its toggle has passed two synchronizer flops. Hold is dropped because the launch
# and capture clocks have no phase relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# apb_rst_n, given the APB ports' input delay above, also reaches the core-side synchronizer of the pin
# (u_cfg_sync.u_sync_apb_rst_pin) and, through the test_mode bypass, core resets. It is asynchronous to core_clk and
# is held inactive by the tester through the shift, so its paths into core_clk get the crossing bound of one
# functional core_clk period after that input delay rather than within it.
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n] -to [get_clocks core_clk]

# The status path back to apb_clk is bounded and released from hold for the same reasons.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
