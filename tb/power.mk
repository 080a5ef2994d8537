# Power and drop on the routed block

PYTHON         ?= python3

# Build folder that holds the routed database and sign-off's report
POWER_FROM     ?= build
POWER_RESULTS  ?= $(POWER_FROM)/flow/results/asap7/ppf/base
POWER_ODB      ?= $(POWER_RESULTS)/6_final.odb
POWER_NETLIST  ?= $(POWER_RESULTS)/6_final.v
POWER_SPEF     ?= $(POWER_RESULTS)/6_final.spef
POWER_SIGNOFF  ?= $(POWER_FROM)/signoff/ppf/report.json
POWER_CELLS    ?= build/sim_cells/asap7_cells.v
POWER_BUILD    ?= build/power
POWER_SOURCES  ?= signoff/ppf.power.toml
POWER_JOBS     ?= 2
POWER_ARGS     ?=

# Run one OpenROAD session at a time, since each holds the whole routed design and its SPEF
POWER_SESSIONS ?= 1

POWER = $(PYTHON) scripts/power.py --odb $(POWER_ODB) --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) \
	--cells $(POWER_CELLS) --build $(POWER_BUILD) --jobs $(POWER_JOBS) --sessions $(POWER_SESSIONS) \
	--sources $(POWER_SOURCES) --signoff-report $(POWER_SIGNOFF) $(POWER_ARGS)

.PHONY: power power-selftest power-window-selftest

# Simulate idle, partial and full load on the netlist, and report their power and drop
power: $(POWER_CELLS)
	$(POWER)

# Give the check bad activity, enables and names, which it must reject
power-selftest: $(POWER_CELLS)
	$(POWER) --selftest

# Break each window's rules on the RTL, which the power bench must report
power-window-selftest:
	POWER_JOBS=$(POWER_JOBS) bash tb/power_window_selftest.sh
