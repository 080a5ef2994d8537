# Netlist simulations

NETLIST ?= build/flow/results/asap7/ppf/base/6_final.v
PYTHON ?= python3
SIM_CELLS := build/sim_cells/asap7_cells.v
SCAN_SIMULATOR ?= verilator

.PHONY: sim-cells scan-shift scan-shift-selftest four-state four-state-selftest

# Cell models from the Liberty views
sim-cells: $(SIM_CELLS)

$(SIM_CELLS): scripts/sim_cells.sh tb/models/ICGx1_ASAP7_75t_L.v
	bash scripts/sim_cells.sh $@

# Scan shift through every chain
scan-shift: $(SIM_CELLS)
	$(PYTHON) scripts/scan_shift.py $(NETLIST) --build build/sim_scan/run --simulator $(SCAN_SIMULATOR)

scan-shift-selftest: $(SIM_CELLS)
	$(PYTHON) scripts/scan_shift.py $(NETLIST) --build build/sim_scan --simulator $(SCAN_SIMULATOR) --selftest

# Four-state simulation from power-up
four-state: $(SIM_CELLS)
	$(PYTHON) scripts/four_state.py $(NETLIST) --build build/sim_four_state

four-state-selftest: $(SIM_CELLS)
	$(PYTHON) scripts/four_state.py $(NETLIST) --build build/sim_four_state --selftest
