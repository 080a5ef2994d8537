# PPF flow targets

FLOW_BUILD   ?= $(abspath build/flow)
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/ppf/base
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
FLOW_LOGS    := $(FLOW_BUILD)/logs/asap7/ppf/base
PLACED_GP_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_ODB   := $(FLOW_RESULTS)/3_place.odb
FLOW_CORES   ?= 8
# Detailed routing took 34 GB at 10 threads on this block and was stopped by the kernel for memory while another
# job ran beside it, and 43 GB at 8 threads alone. It runs alone, at 12 threads. Both counts are fixed, since
# results depend on them.
FLOW_ROUTE_CORES ?= 12

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. Clock gates are freed, and
# DFFHQx4 stays barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(if $(PPF_RTL),PPF_RTL="$(PPF_RTL)")

RTL_FILES = $(or $(PPF_RTL),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

SYNTH_INPUTS       = $(RTL_FILES) flow/synth.mk flow/synth.tcl
CONSTRAINTS_INPUTS = constraints/ppf_flow.sdc
FLOORPLAN_INPUTS   = flow/config.mk flow/outline.mk flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl \
	flow/pdn.tcl flow/check_floorplan_db.tcl
PLACE_GP_INPUTS    = flow/check_constraints.tcl
PLACE_INPUTS       = flow/scan_stitch.tcl flow/place_repair.tcl flow/check_place_db.tcl flow/check_constraints.tcl
CTS_INPUTS         = flow/cts.mk flow/cts_setup.tcl flow/cts_finish.tcl flow/post_cts.tcl flow/clock_ports.tcl
GRT_INPUTS         = flow/fastroute.tcl flow/grt_setup.tcl
ROUTE_INPUTS       = flow/fastroute.tcl flow/config.mk
ECO_INPUTS         = flow/eco.tcl flow/eco_route.tcl flow/eco_common.tcl flow/parasitics.tcl flow/clock_ports.tcl
FINAL_INPUTS       = flow/final_setup.tcl flow/parasitics.tcl
CTS_ODB      := $(FLOW_RESULTS)/4_cts.odb
GRT_ODB      := $(FLOW_RESULTS)/5_1_grt.odb
DRT_ODB      := $(FLOW_RESULTS)/5_3_fillcell.odb
ROUTED_ODB   := $(FLOW_RESULTS)/5_route.odb
FINAL_ODB    := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS    := $(FLOW_RESULTS)/6_final.gds

.PHONY: synth outline floorplan place-gp place cts grt drt route final clock-report place-image grt-judge check-floorplan-gp check-floorplan check-floorplan-final check-floorplan-selftest \
	FORCE

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place-gp: $(PLACED_GP_ODB)
place: $(PLACED_ODB)
cts: $(CTS_ODB)
grt: $(GRT_ODB)
drt: $(DRT_ODB)
route: $(ROUTED_ODB)
final: $(FINAL_GDS)

# Stamp inputs by content
# A stamp is rewritten only when the hash of its inputs changes, so a touched but unchanged file reruns nothing.
$(FLOW_STAMPS)/%.sha: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $($(shell echo $* | tr a-z- A-Z_)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

# Synthesize
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth.sha
	rm -f $(FLOW_RESULTS)/1_*
	$(ORFS) do-yosys-canonicalize do-yosys

# Load the netlist with the constraints
# A change to the constraints alone reloads the netlist without running Yosys again.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/constraints.sha
	cp constraints/ppf_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	@if grep -E "\[WARNING STA-[0-9]+\] .*not found" $(FLOW_LOGS)/1_synth.log; then \
		echo "flow: a constraint matches nothing"; rm -f $@; exit 1; fi
	python3 scripts/count_cells.py $(FLOW_RESULTS)/1_2_yosys.v | tee $(FLOW_BUILD)/cells_per_unit.txt

# Derive the outline
# Run once the netlist is final for the trial, then commit flow/outline.mk.
outline: $(FLOW_RESULTS)/1_synth.odb
	python3 scripts/floorplan.py --netlist $(FLOW_RESULTS)/1_2_yosys.v --output flow/outline.mk

# Floorplan
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

# Place globally
$(PLACED_GP_ODB): $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place-gp.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and place in detail
$(PLACED_ODB): $(PLACED_GP_ODB) $(FLOW_STAMPS)/place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Build the clock tree and repair
$(CTS_ODB): $(PLACED_ODB) $(FLOW_STAMPS)/cts.sha
	$(ORFS) do-4_1_cts do-4_cts

# Route globally, repair and fix antennas
$(GRT_ODB): $(CTS_ODB) $(FLOW_STAMPS)/grt.sha
	$(ORFS) do-5_1_grt

# Route in detail and fill
# The router runs to its own convergence, at most 64 iterations, which is its limit. Its first iteration takes
# over an hour on this block and peaked at 46 GB of the machine's 48 (run r10), so the stage runs alone, and a
# session that cannot wait for it stops before it, at the saved global-route database. ROUTE_ITERATIONS (part of
# the stage's stamp) can cut it short for a trial: 0 runs the first iteration alone, 1 the first two.
# Repair of antennas after detailed routing is off: the platform has no antenna diode (GRT-0246), so it could only
# route again, and sign-off's antenna check judges the routed wires.
ROUTE_ITERATIONS ?= 64
ROUTE_INPUTS     += $(FLOW_STAMPS)/route-iterations-$(ROUTE_ITERATIONS)
$(FLOW_STAMPS)/route.sha: $(FLOW_STAMPS)/route-iterations-$(ROUTE_ITERATIONS)
$(FLOW_STAMPS)/route-iterations-$(ROUTE_ITERATIONS):
	@mkdir -p $(FLOW_STAMPS) && touch $@
$(DRT_ODB): $(GRT_ODB) $(FLOW_STAMPS)/route.sha
	$(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(ROUTE_ITERATIONS) SKIP_ANTENNA_REPAIR_POST_DRT=1 \
		do-5_2_route do-5_3_fillcell

# Repair what routing left by ECO
# flow/eco_extract.tcl extracts the filled routed database in a session of its own, and flow/eco.tcl times it with
# that SPEF at both corners, repairs slew, load, setup and hold in place and routes the changed nets globally.
# flow/eco_route.tcl routes them in detail in a third session, and flow/eco_vt.tcl times that database with its
# own extraction, swaps thresholds on the paths that still fail setup, which moves no wire, and mends hold with
# delay cells routed locally. flow/eco_drc.tcl reads the router's report of that local route, routes again the
# nets around any violation that it left, and writes 5_route.odb. ECO_REPAIR = 0 only times the routed database
# and passes it on. ECO_REPAIR is in the stage's stamp, so that a change of it redoes the stage.
# The full reroute takes one to two hours, and the session that runs it can end before the last stages. The
# rerouted database is therefore kept with a hash of everything that made it (the routed database and the scripts
# before flow/eco_vt.tcl), and so is flow/eco_vt.tcl's database (that hash and flow/eco_vt.tcl); when a hash is
# unchanged, the stage starts again after the database that it stands for.
ECO_REPAIR   ?= 1
ECO_INPUTS   += flow/eco_extract.tcl flow/eco_vt.tcl flow/eco_drc.tcl $(FLOW_STAMPS)/eco-repair-$(ECO_REPAIR)
ECO_MAIN_INPUTS = $(filter-out flow/eco_vt.tcl flow/eco_drc.tcl,$(ECO_INPUTS))
ECO_VT_ODB   := $(FLOW_RESULTS)/5_6_eco_vt.odb
REROUTED_ODB := $(FLOW_RESULTS)/5_5_rerouted.odb
$(FLOW_STAMPS)/eco.sha: $(FLOW_STAMPS)/eco-repair-$(ECO_REPAIR)
$(FLOW_STAMPS)/eco-repair-$(ECO_REPAIR):
	@mkdir -p $(FLOW_STAMPS) && touch $@
$(ROUTED_ODB): $(DRT_ODB) $(FLOW_STAMPS)/eco.sha
	rm -f $(ROUTED_ODB) $(FLOW_RESULTS)/5_route.sdc
	main=$$(sha256sum $(DRT_ODB) $(ECO_MAIN_INPUTS) | sha256sum | cut -c1-64); \
	if [ -f $(REROUTED_ODB) ] && [ -f $(FLOW_RESULTS)/5_5_rerouted.sdc ] && [ -f $(FLOW_RESULTS)/5_5_rerouted.spef ] \
		&& [ -f $(REROUTED_ODB).sha ] && [ "$$(cat $(REROUTED_ODB).sha)" = "$$main" ]; then \
		echo "flow: 5_5_rerouted.odb was made from the same inputs; the stage starts again at flow/eco_vt.tcl"; \
	else \
		rm -f $(FLOW_RESULTS)/5_3_fillcell.spef $(FLOW_RESULTS)/5_4_eco_placed.odb $(REROUTED_ODB) $(REROUTED_ODB).sha $(ECO_VT_ODB) $(ECO_VT_ODB).sha; \
		$(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_extract || exit 1; \
		$(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
			PPF_ECO_REPAIR=$(ECO_REPAIR) PPF_ECO_SPEF=$(FLOW_RESULTS)/5_3_fillcell.spef || exit 1; \
		if [ -f $(ROUTED_ODB) ]; then exit 0; fi; \
		test -f $(FLOW_RESULTS)/5_4_eco_placed.odb || { echo "flow: the ECO stage wrote no database"; exit 1; }; \
		$(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=5_5_eco_route || exit 1; \
		test -f $(REROUTED_ODB) || { echo "flow: the ECO routing wrote no database"; exit 1; }; \
		echo "$$main" > $(REROUTED_ODB).sha; \
	fi
	if [ ! -f $(ROUTED_ODB) ]; then \
		vt=$$( { cat $(REROUTED_ODB).sha; sha256sum flow/eco_vt.tcl; } | sha256sum | cut -c1-64); \
		if [ -f $(ECO_VT_ODB) ] && [ -f $(FLOW_RESULTS)/5_6_eco_vt.sdc ] && [ -f $(FLOW_RESULTS)/5_6_eco_vt.route ] \
			&& [ -f $(ECO_VT_ODB).sha ] && [ "$$(cat $(ECO_VT_ODB).sha)" = "$$vt" ]; then \
			echo "flow: 5_6_eco_vt.odb was made from the same inputs; the stage starts again at flow/eco_drc.tcl"; \
		else \
			rm -f $(ECO_VT_ODB) $(ECO_VT_ODB).sha $(FLOW_RESULTS)/5_6_eco_vt.sdc $(FLOW_RESULTS)/5_6_eco_vt.route; \
			$(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/eco_vt.tcl) RUN_LOG_NAME_STEM=5_6_eco_vt || exit 1; \
			test -f $(ECO_VT_ODB) || { echo "flow: the last ECO stage wrote no database"; exit 1; }; \
			echo "$$vt" > $(ECO_VT_ODB).sha; \
		fi; \
		$(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/eco_drc.tcl) RUN_LOG_NAME_STEM=5_7_eco_drc || exit 1; \
	fi
	test -f $(ROUTED_ODB) && test -f $(FLOW_RESULTS)/5_route.sdc

# Fill, report and write the GDS
$(FINAL_ODB): $(ROUTED_ODB) $(FLOW_STAMPS)/final.sha
	$(ORFS) do-finish

$(FINAL_GDS): $(FINAL_ODB)
	$(ORFS) do-gds

# Measure the clock tree at each corner
# Each corner runs in its own session, so that no arrival mixes corners.
CLOCK_STAGE ?= 4_cts
CLOCK_SPEF  ?=
clock-report: $(FLOW_RESULTS)/$(CLOCK_STAGE).odb
	@mkdir -p $(FLOW_BUILD)/reports/asap7/ppf/base
	for corner in slow fast typ; do \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE)_$$corner \
			CORNERS=$$corner PPF_CLOCK_STAGE=$(CLOCK_STAGE) PPF_CLOCK_SPEF=$(CLOCK_SPEF) \
			> $(FLOW_BUILD)/reports/asap7/ppf/base/clock_$(CLOCK_STAGE)_$$corner.log 2>&1 || exit 1; \
		grep -A20 "^Clock arrivals" $(FLOW_BUILD)/reports/asap7/ppf/base/clock_$(CLOCK_STAGE)_$$corner.log \
			| grep -v "^\[" || exit 1; \
	done

# Time a stage as sign-off does
# Each corner runs in a session of its own with the functional mode's SDC, as in sign-off's slack check. A
# routed stage is extracted once, in the slow session, into TIMING_BUILD/STAGE.spef, which the fast session
# reads too. TIMING_SPEF_DIR names a folder of sign-off's SPEF files (SS.spef, FF.spef) to read instead, and
# TIMING_PATHS a list of paths to time one by one (check, start pin and end pin on each line, tab-separated).
STAGE          ?= 5_route
TIMING_SDC     ?= constraints/ppf_func.sdc
TIMING_SPEF_DIR ?=
TIMING_PATHS   ?=
TIMING_CORES   ?= 2
TIMING_BUILD   := $(FLOW_BUILD)/timing
.PHONY: flow-timing
flow-timing:
	@test -f $(FLOW_RESULTS)/$(STAGE).odb || { echo "flow-timing: no $(FLOW_RESULTS)/$(STAGE).odb"; exit 1; }
	@mkdir -p $(TIMING_BUILD)
	rm -f $(TIMING_BUILD)/$(STAGE)_slow.txt $(TIMING_BUILD)/$(STAGE)_fast.txt $(if $(TIMING_SPEF_DIR),,$(TIMING_BUILD)/$(STAGE).spef)
	for corner in slow fast; do \
		spef=$(if $(TIMING_SPEF_DIR),$(abspath $(TIMING_SPEF_DIR))/$$([ $$corner = slow ] && echo SS || echo FF).spef,$(TIMING_BUILD)/$(STAGE).spef); \
		$(ORFS) NUM_CORES=$(TIMING_CORES) run RUN_SCRIPT=$(abspath flow/timing.tcl) \
			RUN_LOG_NAME_STEM=timing_$(STAGE)_$$corner CORNERS=$$corner PPF_TIMING_STAGE=$(STAGE) \
			PPF_PROJECT_ROOT=$(CURDIR) PPF_TIMING_SDC=$(abspath $(TIMING_SDC)) PPF_TIMING_SPEF=$$spef \
			PPF_TIMING_EXTRACT=$(if $(TIMING_SPEF_DIR),0,1) \
			PPF_TIMING_PATHS=$(if $(TIMING_PATHS),$(abspath $(TIMING_PATHS))) \
			PPF_TIMING_SUMMARY=$(TIMING_BUILD)/$(STAGE)_$$corner.txt || exit 1; \
		test -f $(TIMING_BUILD)/$(STAGE)_$$corner.txt || { echo "flow-timing: the $$corner session did not finish"; exit 1; }; \
	done
	@for corner in slow fast; do sed "s/^/$$corner /" $(TIMING_BUILD)/$(STAGE)_$$corner.txt | grep ' FIGURE '; done

# Draw the layout of the placed database, or of a later one given as IMAGE_ODB
IMAGE_ODB ?= $(PLACED_ODB)
place-image: $(IMAGE_ODB)
	echo "read_db $(IMAGE_ODB)" > $(FLOW_BUILD)/write_place_def.tcl
	echo "write_def $(FLOW_BUILD)/3_place.def" >> $(FLOW_BUILD)/write_place_def.tcl
	openroad -no_init -exit $(FLOW_BUILD)/write_place_def.tcl > $(FLOW_LOGS)/3_place_def.log 2>&1
	cd $(FLOW_BUILD) && klayout -zz -rd def_file=$(FLOW_BUILD)/3_place.def -rd image_file=$(FLOW_BUILD)/3_place.png \
		-r $(abspath flow/place_image.py)

# Route a placed database globally, without the clock tree
# The session applies the global-route stage's layers and reserves, writes the usage of every GCell and the padded
# cell density of every 10.8 um window, and scripts/gcell_usage.py sums them up. JUDGE_ISLANDS names another
# session's windows.txt, so that two placements can be compared over the same islands.
JUDGE_ODB     ?= $(PLACED_ODB)
JUDGE_DIR     ?= $(FLOW_BUILD)/reports/asap7/ppf/base/grt_judge
JUDGE_ISLANDS ?=
JUDGE_CORES   ?= $(FLOW_CORES)
grt-judge: $(JUDGE_ODB)
	rm -f $(JUDGE_DIR)/gcells.txt $(JUDGE_DIR)/windows.txt $(JUDGE_DIR)/usage.txt
	$(ORFS) NUM_CORES=$(JUDGE_CORES) run RUN_SCRIPT=$(abspath flow/grt_judge.tcl) RUN_LOG_NAME_STEM=grt_judge_$(notdir $(JUDGE_DIR)) \
		PPF_JUDGE_ODB=$(abspath $(JUDGE_ODB)) PPF_JUDGE_SDC=$(abspath $(JUDGE_ODB:.odb=.sdc)) PPF_JUDGE_DIR=$(abspath $(JUDGE_DIR))
	python3 scripts/gcell_usage.py --gcells $(JUDGE_DIR)/gcells.txt --windows $(JUDGE_DIR)/windows.txt \
		$(if $(JUDGE_ISLANDS),--islands $(JUDGE_ISLANDS)) | tee $(JUDGE_DIR)/usage.txt

# Check the placed database against the floorplan
check-floorplan-gp: $(PLACED_GP_ODB)
	python3 scripts/check_floorplan.py --odb $(PLACED_GP_ODB) --floorplan $(FLOW_RESULTS)/2_floorplan.odb --config flow/config.mk \
		--unstitched

check-floorplan: $(PLACED_ODB)
	python3 scripts/check_floorplan.py --odb $(PLACED_ODB) --floorplan $(FLOW_RESULTS)/2_floorplan.odb --config flow/config.mk

check-floorplan-final: $(FINAL_ODB)
	python3 scripts/check_floorplan.py --odb $(FINAL_ODB) --floorplan $(FLOW_RESULTS)/2_floorplan.odb --config flow/config.mk

# Show that the check fails on a cell in the keep-out
check-floorplan-selftest:
	@mkdir -p $(FLOW_BUILD)
	@python3 scripts/check_floorplan.py --def tests/cases/keepout_violation.def --config flow/config.mk \
		> $(FLOW_BUILD)/check_floorplan_selftest.log; status=$$?; cat $(FLOW_BUILD)/check_floorplan_selftest.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-selftest: the check passed a cell in the keep-out"; exit 1; fi; \
	if ! grep -q "^FAIL: no cell or macro in the" $(FLOW_BUILD)/check_floorplan_selftest.log; then \
		echo "check-floorplan-selftest: the check failed, but not on the keep-out"; exit 1; fi; \
	echo "check-floorplan-selftest: the check failed on the keep-out, as expected"

# Show that the scan rules fail on broken chains and pass on sound ones
.PHONY: check-floorplan-scan-selftest check-sources-selftest vt-mix-selftest worst-paths-selftest
CHECKS_BUILD ?= $(abspath build/checks)
SCAN_RULES   := ^(PASS|FAIL): (16 scan chains|scan chains 0 to 14|every SDFH flop|no scan chain)

check-floorplan-scan-selftest:
	@mkdir -p $(CHECKS_BUILD)
	@python3 tests/cases/scan_chain_faults.py --clean --output $(CHECKS_BUILD)/scan_chains_clean.def
	@python3 scripts/check_floorplan.py --def $(CHECKS_BUILD)/scan_chains_clean.def --config flow/config.mk \
		> $(CHECKS_BUILD)/check_scan_clean.log; \
	python3 scripts/check_floorplan.py --def tests/cases/scan_chain_faults.def --config flow/config.mk \
		> $(CHECKS_BUILD)/check_scan_selftest.log; status=$$?; cat $(CHECKS_BUILD)/check_scan_selftest.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-scan-selftest: the check passed broken chains"; exit 1; fi; \
	if [ $$(grep -cE '$(SCAN_RULES)' $(CHECKS_BUILD)/check_scan_selftest.log) -ne 5 ] \
		|| grep -E '$(SCAN_RULES)' $(CHECKS_BUILD)/check_scan_selftest.log | grep -q '^PASS'; then \
		echo "check-floorplan-scan-selftest: a scan rule passed the broken chains or did not run"; exit 1; fi; \
	for fault in "chain 5 breaks after" "B of scan_out_gate_6 is not scan_en" "chain 15 holds u_core_15/stray" \
		"(1 to 14, apb chain 3)" "2 in none" "chain 3 ends on u_sync_b/meta[1]"; do \
		if ! grep -qF "$$fault" $(CHECKS_BUILD)/check_scan_selftest.log; then \
			echo "check-floorplan-scan-selftest: no report of the planted fault: $$fault"; exit 1; fi; done; \
	if [ $$(grep -E '$(SCAN_RULES)' $(CHECKS_BUILD)/check_scan_clean.log | grep -c '^PASS') -ne 5 ]; then \
		grep -E '$(SCAN_RULES)' $(CHECKS_BUILD)/check_scan_clean.log; \
		echo "check-floorplan-scan-selftest: a scan rule failed sound chains"; exit 1; fi; \
	echo "check-floorplan-scan-selftest: every scan rule failed on the broken chains and passed on sound ones"

# Show that the feed point check fails on a VDD point on a VSS strap
# It reads the grid of the globally placed database, so run it after place-gp.
check-sources-selftest:
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/check_sources.py --sources tests/cases/sources_wrong_point.toml --odb $(PLACED_GP_ODB) \
		> $(CHECKS_BUILD)/check_sources_selftest.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/check_sources_selftest.log; \
	if [ $$status -eq 0 ]; then echo "check-sources-selftest: the check passed a point off its rail"; exit 1; fi; \
	if ! grep -qx "FAIL: VDD points off its own straps: M9 (23.400, 25.000) is on VSS" $(CHECKS_BUILD)/check_sources_selftest.log \
		|| ! grep -q "^PASS: VSS 2 points" $(CHECKS_BUILD)/check_sources_selftest.log; then \
		echo "check-sources-selftest: the check failed, but not on exactly the wrong point"; exit 1; fi; \
	echo "check-sources-selftest: the check failed on the wrong point, as expected"

# Show that the Vt mix check fails over the limit
vt-mix-selftest:
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/vt_mix.py tests/cases/vt_mix_over.v > $(CHECKS_BUILD)/vt_mix_selftest.log 2>&1; status=$$?; \
	cat $(CHECKS_BUILD)/vt_mix_selftest.log; \
	if [ $$status -eq 0 ]; then echo "vt-mix-selftest: the check passed 30% SLVT"; exit 1; fi; \
	if ! grep -q "^FAIL: SLVT is 3 of 10 standard cells" $(CHECKS_BUILD)/vt_mix_selftest.log; then \
		echo "vt-mix-selftest: the check failed, but not on the share"; exit 1; fi; \
	echo "vt-mix-selftest: the check failed on the share, as expected"

# Write the hand-off views
# Each mode's SDC and each corner's timing model come from a session of their own, so that nothing mixes modes or
# corners. The views go to build/views, with the GDS, the netlist and the SPEF, and none is committed.
VIEWS_DIR  ?= $(abspath build/views)
VIEWS_SPEF ?= $(FLOW_RESULTS)/6_final.spef
VIEWS_RUN   = $(ORFS) run RUN_SCRIPT=$(abspath flow/views.tcl) PPF_ROOT=$(CURDIR) PPF_VIEWS_DIR=$(VIEWS_DIR) \
	PPF_VIEWS_SPEF=$(VIEWS_SPEF)
.PHONY: views views-check views-selftest
views: $(FINAL_GDS)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	for mode in func shift; do \
		$(VIEWS_RUN) RUN_LOG_NAME_STEM=views_$$mode CORNERS=slow PPF_VIEWS_STEP=$$mode || exit 1; \
	done
	for corner in slow fast; do \
		$(VIEWS_RUN) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner PPF_VIEWS_STEP=model || exit 1; \
	done
	cp $(FINAL_GDS) $(FLOW_RESULTS)/6_final.v $(VIEWS_SPEF) $(VIEWS_DIR)/
	$(MAKE) --no-print-directory views-check

# Check the views against the netlist and the block's own port timing
views-check:
	python3 scripts/check_views.py --views $(VIEWS_DIR) --netlist $(VIEWS_DIR)/6_final.v --sdc constraints/ppf_views.sdc

# Show that the check fails on a broken view
views-selftest:
	python3 scripts/check_views.py --views $(VIEWS_DIR) --netlist $(VIEWS_DIR)/6_final.v --sdc constraints/ppf_views.sdc \
		--selftest

# Show that the path comparison fails on a slack off by more than 10 ps and on a missing path
WORST_PATHS_CASES := tests/cases/worst_paths
worst-paths-selftest:
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/worst_paths.py compare --paths $(WORST_PATHS_CASES)/paths.tsv --slow $(WORST_PATHS_CASES)/slow.txt \
		--fast $(WORST_PATHS_CASES)/fast.txt > $(CHECKS_BUILD)/worst_paths_clean.log \
		|| { cat $(CHECKS_BUILD)/worst_paths_clean.log; echo "worst-paths-selftest: the comparison failed paths within 10 ps"; exit 1; }
	@python3 scripts/worst_paths.py compare --paths $(WORST_PATHS_CASES)/paths.tsv --slow $(WORST_PATHS_CASES)/slow.txt \
		--fast $(WORST_PATHS_CASES)/fast_off.txt > $(CHECKS_BUILD)/worst_paths_selftest.log; status=$$?; \
	cat $(CHECKS_BUILD)/worst_paths_selftest.log; \
	if [ $$status -eq 0 ]; then echo "worst-paths-selftest: the comparison passed a path 19.1 ps off"; exit 1; fi; \
	if ! grep -q "^FAIL: largest difference 19.1 ps, 2 paths over 10.0 ps or missing" $(CHECKS_BUILD)/worst_paths_selftest.log \
		|| ! grep -q "^FAIL: no hold path from u_c/r_reg/QN" $(CHECKS_BUILD)/worst_paths_selftest.log; then \
		echo "worst-paths-selftest: the comparison failed, but not on the planted paths"; exit 1; fi; \
	echo "worst-paths-selftest: the comparison failed on the planted paths and passed the others, as expected"
