# ROUTED ECO
# A hold cell goes before every endpoint under the margin at FF, together with the other
# loads of its net within the sibling margin that have the setup room for it.
ECO_HOLD_MARGIN = 5
ECO_HOLD_SIBLING_MARGIN = 10
ECO_HOLD_SETUP_ROOM = 60
# Hold cells cost an incremental detailed route of the whole die (38 minutes and 31 GB on
# R14's database at 6 threads), so they are inserted only when hold is missed.
ECO_HOLD_CELLS = 1
ECO_HOLD_CELL = HB2xp67_ASAP7_75t_L
ECO_ROUTE_END_ITERATION = 20
# Extracted slews equal sign-off's (R15: 391.8 ps at place16345/A in both), so the slew repair
# keeps a smaller margin than the global-route stage's estimate needs.
ECO_SLEW_MARGIN = 10
ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_L
# A register captured later needs this much setup on its outputs and hold on its input, before
# the delay cell (45 to 55 ps at SS, 25 to 30 ps at FF, on one clock pin) takes its share.
ECO_SKEW_CELL = HB3xp67_ASAP7_75t_L
ECO_SKEW_OUTPUT_ROOM = 100
ECO_SKEW_HOLD_ROOM = 70

export ECO_SLEW_MARGIN ECO_SLEW_BUFFER ECO_SKEW_CELL ECO_SKEW_OUTPUT_ROOM ECO_SKEW_HOLD_ROOM ECO_HOLD_MARGIN ECO_HOLD_SIBLING_MARGIN ECO_HOLD_SETUP_ROOM ECO_HOLD_CELLS ECO_HOLD_CELL ECO_ROUTE_END_ITERATION

.PHONY: eco

eco: $(BUILD)/5_3_eco.odb

# A functional ECO makes its own 5_3_eco.odb from the release database (flow/functional_eco.mk).
ifndef FUNCTIONAL_ECO
$(eval $(call inputs,5_route_extract,$(BUILD)/5_route.odb flow/eco.tcl flow/extract.tcl $(BACKEND_LOAD)))
$(BUILD)/5_route.spef: $(BUILD)/5_route_extract.inputs $(LIBS) $(FAST_LIBS)
	STEP=extract INPUT=$(BUILD)/5_route.odb SDC=constraints/func.sdc SPEF=$@ THREADS=$(THREADS) \
	  $(OPENROAD) -log $(LOGS)/5_3_eco_extract.log flow/eco.tcl

$(eval $(call inputs,5_3_eco,$(BUILD)/5_route.odb $(BUILD)/5_route.spef constraints/func.sdc constraints/common.sdc flow/eco.tcl flow/eco_swaps.py flow/extract.tcl $(BACKEND_LOAD),SETUP_MARGIN ECO_SLEW_MARGIN ECO_SLEW_BUFFER ECO_SKEW_CELL ECO_SKEW_OUTPUT_ROOM ECO_SKEW_HOLD_ROOM ECO_HOLD_MARGIN ECO_HOLD_SIBLING_MARGIN ECO_HOLD_SETUP_ROOM ECO_HOLD_CELLS ECO_HOLD_CELL ECO_ROUTE_END_ITERATION FILL_CELLS))
$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.inputs $(LIBS) $(FAST_LIBS)
	STEP=repair INPUT=$(BUILD)/5_route.odb SPEF=$(BUILD)/5_route.spef SDC=constraints/func.sdc THREADS=$(THREADS) \
	  SWAPS=$(BUILD)/5_3_eco.swaps $(OPENROAD) -log $(LOGS)/5_3_eco.log flow/eco.tcl
	rm -f $(BUILD)/5_3_hold.nets; touch $(BUILD)/5_3_hold.nets; \
	for attempt in 1 2 3; do \
	  STEP=hold INPUT=$(BUILD)/5_route.odb SPEF=$(BUILD)/5_route.spef SDC=constraints/func.sdc OUTPUT=$(BUILD)/5_3_hold.odb \
	    REROUTE_NETS=$(BUILD)/5_3_hold.nets THREADS=$(THREADS) $(OPENROAD) -log $(LOGS)/5_3_eco_hold_$$attempt.log flow/eco.tcl; \
	  status=$$?; [ $$status -eq 3 ] || break; \
	done; [ $$status -eq 0 ]
	INPUT=$$(if [ -f $(BUILD)/5_3_hold.odb ]; then echo $(BUILD)/5_3_hold.odb; else echo $(BUILD)/5_route.odb; fi) \
	  SWAPS=$(BUILD)/5_3_eco.swaps OUTPUT=$@ $(ODB_PYTHON) flow/eco_swaps.py
endif
