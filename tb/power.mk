# Power and drop on the routed block

PYTHON        ?= python3
POWER_ODB     ?= build/flow/results/asap7/ppf/base/6_final.odb
POWER_NETLIST ?= build/flow/results/asap7/ppf/base/6_final.v
POWER_CELLS   ?= build/sim_cells/asap7_cells.v
POWER_BUILD   ?= build/power
POWER_JOBS    ?= 3
POWER_SOURCES ?= signoff/ppf.power.toml
POWER_SIGNOFF ?= build/signoff/ppf/report.json
POWER_ARGS    ?=

POWER = $(PYTHON) scripts/power.py --odb $(POWER_ODB) --netlist $(POWER_NETLIST) --cells $(POWER_CELLS) \
	--build $(POWER_BUILD) --jobs $(POWER_JOBS) --sources $(POWER_SOURCES) \
	--signoff-report $(POWER_SIGNOFF) $(POWER_ARGS)

.PHONY: power power-selftest power-window-selftest

# Simulate idle, partial and full load on the netlist, and report their power and drop
power: $(POWER_CELLS)
	$(POWER)

# Give the check bad idle activity, which it must reject
power-selftest: $(POWER_CELLS)
	$(POWER) --selftest

# Break each window's rules on the RTL, which the power bench must report
power-window-selftest:
	POWER_JOBS=$(POWER_JOBS) bash tb/power_window_selftest.sh
