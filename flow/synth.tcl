# PPF synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map with the primary Vt only
# Repair swaps cells to SLVT later where a path needs it, which keeps the SLVT share low.
set primary_libs {}
foreach lib $::env(LIB_FILES) {
  if { [string match "*_SLVT_*" $lib] } {
    continue
  }
  lappend primary_libs $lib
}
set primary_lib_args {}
foreach lib $primary_libs {
  lappend primary_lib_args -liberty $lib
}
set sequential_lib [lsearch -inline -glob $primary_libs "*_SEQ_LVT_*"]

# Coarse step of synth, with every register kept as the RTL has it
# The rtl check of sign-off pairs flops with the RTL by name, so these passes are left out or held back:
# opt_mem and opt_mem_widen pack several words of an array into one, after which memory_map names the flops after
# the packed word (g_bank[0].beats[0][100] holds beats[2][20]). fsm recodes state registers to one-hot under the
# old name, so state[0] of the netlist is not state[0] of the RTL. memory_dff copies a read address register into
# each memory that it selects, as flops with no name. opt and wreduce without -keepdc merge flops that load the
# same value and turn a flop with no reset that only ever loads a constant into that constant, which the check
# cannot match with the RTL register, whose value before the first load is free.
proc coarse_synthesis { args } {
  yosys proc
  check
  if { "-flatten" in $args } {
    flatten
  }
  opt_expr -keepdc
  opt_clean
  check
  opt -nodffe -nosdff -keepdc
  opt -keepdc
  wreduce -keepdc
  peepopt
  opt_clean
  alumacc
  share
  opt -keepdc
  opt_mem_priority
  opt_mem_feedback
  memory_bmux2rom
  opt_clean
  memory_share
  opt_clean
  memory_collect
  opt_clean
}

# Keep every module as a unit
synth -run :coarse
coarse_synthesis
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
coarse_synthesis -flatten

# Fine step of synth
# This is synth -run fine: -noabc with -keepdc on every opt, for the reason above. Logic is mapped by abc below.
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
hierarchy -check
check

# Clean up
chformal -remove
delete t:\$print

# Name cells after the nets they drive
# This is the command that yosys -import calls renames, since Tcl has a rename of its own. Flops keep their cell
# type as a suffix (queue[23][58]$_DFFE_PP_).
yosys rename -wire
opt -purge -keepdc

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Infer bank clock gates
# The test enable is tied low here and moved to scan_en once the netlist is in the database.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(PPF_CLOCK_GATE_MIN_BANK)

# Map flip-flops
dfflibmap -liberty $sequential_lib {*}$lib_dont_use_args
opt -keepdc
setundef -zero

# Map logic
abc -script $abc_script {*}$primary_lib_args {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D [string trim [read [open $::env(SDC_FILE_CLOCK_PERIOD)]]]
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
