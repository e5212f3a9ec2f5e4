# Harwich-RPDCCH: simulation, flow, checks and sign-off.
SHELL := /bin/bash
PYTHON ?= python3
TEST ?= workload

include flow/flow.mk

.PHONY: all ci cases check-cases sim bench early signoff clean

all: place

# REFERENCE CASES
cases:
	$(PYTHON) model/make_cases.py

check-cases:
	$(PYTHON) model/make_cases.py --check

# RTL SIMULATION
SIM_DIR := build/sim
SIM_FILES = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

$(SIM_DIR)/Vrpdcch_tb: design.json $(SIM_FILES) $(wildcard tb/models/*.sv)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rpdcch_tb \
	  -Mdir $(SIM_DIR) tb/models/*.sv $(SIM_FILES) > $(SIM_DIR)/build.log 2>&1 || (tail -40 $(SIM_DIR)/build.log; exit 1)

sim: $(SIM_DIR)/Vrpdcch_tb
	$(SIM_DIR)/Vrpdcch_tb +test=$(TEST) +period_ns=0.889

# SIGN-OFF
bench:
	signoff run signoff/rpdcch.toml --only lock,design,bench,coverage,mutants

early: build/rpdcch/3_place.odb
	signoff run signoff/rpdcch.toml --early build/rpdcch/3_place.odb

ci: check-cases bench place check-floorplan early

signoff:
	signoff run signoff/rpdcch.toml

clean:
	rm -rf build/rpdcch build/sim build/signoff

include scripts/checks.mk
