# Harwich-RPDCCH: simulation, flow, checks and sign-off.
SHELL := /bin/bash
PYTHON ?= python3
TEST ?= workload

include flow/flow.mk

.DEFAULT_GOAL := place

.PHONY: all ci cases check-cases sim bench eco-bench early signoff release-signoff eco-signoff clean

all: place

# REFERENCE CASES
cases:
	$(PYTHON) model/make_cases.py

check-cases:
	$(PYTHON) model/make_cases.py --check

# RTL SIMULATION
# MULTIPLIERS=4 or 8 builds the bench at that combiner size, in a folder of its own.
MULTIPLIERS ?=
SIM_DIR := build/sim$(if $(MULTIPLIERS),_m$(MULTIPLIERS))
SIM_FILES = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

$(SIM_DIR)/Vrpdcch_tb: design.json $(SIM_FILES) $(wildcard tb/models/*.sv)
	mkdir -p $(SIM_DIR)
	env -u LIBS verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rpdcch_tb \
	  $(if $(MULTIPLIERS),+define+COMBINER_MULTIPLIERS=$(MULTIPLIERS)) \
	  -Mdir $(SIM_DIR) tb/models/*.sv $(SIM_FILES) > $(SIM_DIR)/build.log 2>&1 || (tail -40 $(SIM_DIR)/build.log; exit 1)

sim: $(SIM_DIR)/Vrpdcch_tb
	$(SIM_DIR)/Vrpdcch_tb +test=$(TEST) +period_ns=0.889

# SIGN-OFF
# signoff runs make and Verilator itself, so the flow's exported settings (LIBS above
# all, which the linker reads) and make's own flags are kept out of its environment.
FLOW_EXPORTS := TOP PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SYNTH_LIBS LIBS \
  SYNTH_PERIOD_PS SYNTH_VT DONT_USE UTILIZATION ASPECT MIN_CORE_HEIGHT CORE_MARGIN \
  MACRO_HALO GRID_HALO_Y PIN_CHANNEL COLUMN_DENSITY ACS_REGION ACS_INSTANCES RAIL_PITCH M5_PITCH \
  M6_PITCH M7_PITCH TAP_DISTANCE PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  SCAN_CHAINS_CLK SCAN_CHAINS_PCLK REPORTS MAKEFLAGS MAKELEVEL MFLAGS THREADS
SIGNOFF := env $(addprefix -u ,$(FLOW_EXPORTS)) signoff
bench:
	$(SIGNOFF) run signoff/rpdcch.toml --only lock,design,bench,coverage,mutants

# The ECO's bench: the patched testbench on the patched RTL.
eco-bench: eco-src
	$(SIGNOFF) run signoff/rpdcch_eco.toml --only lock,design,bench

early: build/rpdcch/3_place.odb
	$(SIGNOFF) run signoff/rpdcch.toml --early build/rpdcch/3_place.odb

# The benches and the flow up to placement share nothing, so they run side by side.
ci:
	$(MAKE) --no-print-directory -j 4 check-cases bench eco-bench place
	$(MAKE) --no-print-directory check-floorplan early

# Release 1.0.1 is built and signed off first, then the ECO of release 1.1 on its database.
# Every own check runs even after another has failed, and the target fails if any did.
# The outline is judged on the floorplan, where the core was sized from the netlist.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory release-signoff || failed="$$failed release"; \
	$(MAKE) --no-print-directory eco-signoff || failed="$$failed eco"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed$$failed"; exit 1; fi

release-signoff: final views
	@failed=""; \
	for check in four-state scan-shift port-clock review-paths "vt-mix DB=build/rpdcch/6_final.odb" \
	  "outline DB=build/rpdcch/2_1_floorplan.odb"; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
	done; \
	$(SIGNOFF) run signoff/rpdcch.toml $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make release-signoff: failed$$failed"; exit 1; fi

eco-signoff: eco-design
	@failed=""; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed checks"; \
	$(SIGNOFF) run signoff/rpdcch_eco.toml $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff: failed$$failed"; exit 1; fi

clean:
	rm -rf build/rpdcch build/eco build/sim build/signoff

include scripts/checks.mk
include flow/backend.mk
include flow/eco.mk
include flow/functional_eco.mk
