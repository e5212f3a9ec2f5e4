# FUNCTIONAL ECO
# Release 1.1 is release 1.0.1's routed database with the antenna-selection mask added. The
# patches in eco/ are applied to a copy of the locked RTL and testbench, the release's own
# synthesis script turns the patched RTL into the netlist that the new logic is copied from,
# and the ECO's database then goes through the release's final stage and views.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_DB := $(ECO_BUILD)/$(TOP)
ECO_HANDOFF := $(foreach view,lef slow.lib fast.lib,views/eco/$(TOP).$(view))

.PHONY: eco-src eco-design eco-handoff eco-checks eco-compat eco-compare-views

eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-design: eco-src $(BUILD)/6_final.odb $(BUILD)/6_final.v
	mkdir -p runs/eco
	$(MAKE) --no-print-directory BUILD=$(ECO_DB) DESIGN_JSON=eco/design.json FUNCTIONAL_ECO=1 \
	  PICTURE=runs/eco/layout.png SOUTH_ROW_PICTURE=runs/eco/south_row_m6.png synth final views

eco-compare-views:
	$(MAKE) --no-print-directory BUILD=$(ECO_DB) DESIGN_JSON=eco/design.json FUNCTIONAL_ECO=1 compare-views

eco-handoff: $(ECO_HANDOFF) signoff/rpdcch_eco.frozen.toml

signoff/rpdcch_eco.frozen.toml: $(ECO_DB)/5_3_eco.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py $(ECO_DB)/reports/8_eco_cells.txt $@

views/eco/%: $(ECO_DB)/views/%
	mkdir -p views/eco
	cp $< $@

eco-compat: eco-src
	scripts/eco_compat.sh rtl $(ECO_SRC)/rtl $(ECO_BUILD)/eco_compat.log

# The release's own checks on the ECO's database and patched RTL. The outline is judged on the
# release's floorplan, where its core was sized; the ECO keeps that die and core (frozen outline).
eco-checks:
	@failed=""; \
	for check in eco-compat "four-state FOUR_STATE_DESIGN=eco/design.json" "scan-shift NETLIST=$(ECO_DB)/6_final.v" \
	  "port-clock DB=$(ECO_DB)/6_final.odb" "review-paths DB=$(ECO_DB)/6_final.odb SPEF=$(ECO_DB)/6_final.spef" \
	  "vt-mix DB=$(ECO_DB)/6_final.odb" "outline DB=$(BUILD)/2_1_floorplan.odb"; do \
	  $(MAKE) --no-print-directory BUILD=$(ECO_DB) $$check || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "make eco-checks: failed$$failed"; exit 1; fi

ifdef FUNCTIONAL_ECO
ECO_START := build/$(TOP)/6_final.odb

# Registers whose next state the patch changes: the decoder's states after the check (now also
# on a masked match), the reported index and the read-back bit of the RNTI registers.
ECO_CHANGED = dci_valid_reg dec_ready_reg job_retired_reg dci_data[58]_reg dci_data[59]_reg u_apb_regs.xfer_rdata[17]_reg
export ECO_CHANGED

$(eval $(call inputs,5_3_eco,$(ECO_START) $(BUILD)/synth.v constraints/func.sdc constraints/common.sdc flow/functional_eco.py flow/netlist.py,ECO_CHANGED ECO_HOLD_CELL ECO_HOLD_MARGIN ECO_HOLD_SETUP_ROOM ECO_ROUTE_END_ITERATION FILL_CELLS))
$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.inputs $(LIBS) $(FAST_LIBS)
	rm -f $(BUILD)/5_3_reroute.nets; \
	for attempt in 1 2 3; do \
	  INPUT=$(ECO_START) SYNTH=$(BUILD)/synth.v CHANGED='$(ECO_CHANGED)' SDC=constraints/func.sdc OUTPUT=$@ \
	    REROUTE_NETS=$(BUILD)/5_3_reroute.nets THREADS=$(THREADS) \
	    $(ODB_PYTHON) -log $(LOGS)/8_eco_$$attempt.log flow/functional_eco.py > $(LOGS)/8_eco_$$attempt.out 2>&1; \
	  status=$$?; [ $$status -ne 0 ] && grep -q "loses its wires in the next session" $(LOGS)/8_eco_$$attempt.out || break; \
	done; tail -3 $(LOGS)/8_eco_$$attempt.out; [ $$status -eq 0 ]
endif
