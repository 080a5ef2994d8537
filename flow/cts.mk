# PPF clock tree settings

# Gates and trunk
# flow/cts_setup.tcl puts every flop two stages below the trunk: a bank gate or a stage buffer over at most
# PPF_LEAF_FANOUT flops within PPF_LEAF_SPAN um (half perimeter), and a root gate or a stage buffer over at most
# PPF_BRANCH_FANOUT of those within PPF_BRANCH_SPAN um. The tree builder then builds the trunk alone.
export PRE_CTS_TCL       = $(PROJECT_ROOT)/flow/cts_setup.tcl
export PPF_GATE_CELL     = ICGx5_ASAP7_75t_L
export PPF_STAGE_BUFFER  = BUFx5_ASAP7_75t_L
export PPF_MACRO_BUFFER  = BUFx8_ASAP7_75t_L
export PPF_LEAF_FANOUT   = 20
export PPF_LEAF_SPAN     = 24
# Eight leaf groups a root gate: each root-gate clone is a trunk sink, and the trunk toggles in the idle window.
# With 5, r14's 1,014 clones put idle at 16.76% of full load (15% allowed). A tree-stage trial from r14's placed
# database with 8 and the BUFx2 pads: 819 clones, 413 trunk leaf nets (495), and the trunk's pads and buffers
# 5.20 mW at the typical corner with placement parasitics where r14's tree had 7.57 mW.
export PPF_BRANCH_FANOUT = 8
export PPF_BRANCH_SPAN   = 50
export PPF_TRUNK_TOLERANCE = 15
# Port registers are brought within this many ps of their clock's mean arrival at the tree stage, 10 ps inside
# sign-off's 50 ps, for the routed wires (flow/clock_ports.tcl).
export PPF_PORT_TOLERANCE  = 40
export CTS_ARGS          = -clk_nets {core_clk apb_clk} -no_insertion_delay -sink_clustering_enable \
	-repair_clock_nets -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Repair after the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/post_cts.tcl
# Hold is repaired without margin, with the HB delay cells, which the platform bars (flow/post_cts.tcl).
export HOLD_SLACK_MARGIN      = 0
export PPF_HOLD_CELLS         = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export TNS_END_PERCENT        = 100

# Typical corner for the clock report
# Sign-off judges clock slew at the typical corner, which the flow itself never loads.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
