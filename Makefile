# Speedwell-PPF build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ppf.toml

.PHONY: all cases model-test bench ci signoff early early-gp clean

all: place

# Reference model and bench cases
cases:
	$(PYTHON) tests/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Bench on the RTL with Verilator
bench:
	bash tb/run_bench.sh

# Physical flow: synth, floorplan, place and later stages
include flow/flow.mk

# Early sign-off on the placed databases
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

early-gp: place-gp
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_GP_ODB) --out build/signoff/early-gp

# Whole sign-off from a clean checkout
signoff: place
	$(SIGNOFF) run $(CONFIG)

ci:
	bash .ci/checks.sh

clean:
	rm -rf build/flow build/bench build/signoff
