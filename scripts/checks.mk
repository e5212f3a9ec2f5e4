# PROJECT CHECKS
PYTHON ?= python3
ODB_PYTHON ?= openroad -no_splash -exit -python

.PHONY: four-state vt-mix outline scan-shift port-clock

CHECKS_DIR = $(dir $(BUILD))
FOUR_STATE_DESIGN ?= design.json

four-state:
	$(PYTHON) scripts/four_state.py --design $(FOUR_STATE_DESIGN) --build $(CHECKS_DIR)four_state

scan-shift: NETLIST ?= $(BUILD)/6_final.v
scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --build $(CHECKS_DIR)scan_shift

vt-mix:
	@test -n "$(DB)" || { echo "VT MIX FAIL: no database given, use make vt-mix DB=file.odb"; exit 1; }
	$(ODB_PYTHON) scripts/vt_mix.py $(DB)

outline:
	@test -n "$(DB)" || { echo "OUTLINE FAIL: no database given, use make outline DB=file.odb"; exit 1; }
	$(ODB_PYTHON) scripts/outline.py $(DB)

PORT_SKEW_PS ?= 30
CLOCK_INSERTION_PS ?= 400
PORT_CLOCK_DIR = $(CHECKS_DIR)port_clock

port-clock: DB ?= $(BUILD)/6_final.odb
port-clock:
	@test -f "$(DB)" || { echo "PORT CLOCK FAIL: no database $(DB), use make port-clock DB=file.odb"; exit 1; }
	@mkdir -p $(PORT_CLOCK_DIR)
	@failed=""; \
	for corner in slow fast; do \
	  CORNER=$$corner INPUT=$(DB) REPORT=$(PORT_CLOCK_DIR)/$$corner.rpt PORT_SKEW_PS=$(PORT_SKEW_PS) CLOCK_INSERTION_PS=$(CLOCK_INSERTION_PS) \
	    $(OPENROAD) -log $(PORT_CLOCK_DIR)/$$corner.log scripts/port_clock.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "PORT CLOCK FAIL: corner$$failed"; exit 1; fi; \
	echo "PORT CLOCK PASS: slow and fast corners"
