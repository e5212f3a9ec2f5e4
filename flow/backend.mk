# CLOCK TREE
GATE_FANOUT = 24
GATE_CELL = ICGx2_ASAP7_75t_L
GATE_TREE_SINKS = 8
CTS_BUFFERS = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
CLOCK_WIRE_LAYER = M5
CTS_CLUSTER_SIZE = 20
CTS_CLUSTER_DIAMETER = 60
SETUP_REPAIR = 1
SETUP_MARGIN = 5
HOLD_MARGIN = 10
HOLD_BUFFER_PERCENT = 8
TREE_DISPLACEMENT = 1500 300
CTS_PLACEMENT = -no_obstruction_aware
# Shift hold is repaired on placement estimates only, and a scan input lost 26 ps from there
# to the routed clock in R14. The margin on every chain hop took 6,674 hold cells at 30 ps.
SCAN_PORT_HOLD_MARGIN = 30

# ROUTING
ROUTING_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.3 M5 0.3 M6 0.3 M7 0.3
SKEW_INPUT_SLACK = 150
SKEW_PARENT_SLEW = 55
MACRO_HOLD_MARGIN = 20
# Routed estimates undercut the final slew: 320.2 ps at global route became 358 ps routed on
# the same pin in R14, so data nets are repaired to 15% under the limit.
SLEW_MARGIN = 15
# R14's repair left 10.0 ps at FF, the full reroute 0.9 ps, detailed routing -6.8 ps.
ROUTE_HOLD_MARGIN = 20
MACRO_HOLD_CELL = HB2xp67_ASAP7_75t_L
ANTENNA_ITERATIONS = 3
ROUTE_END_ITERATION = 64
# Each Vt needs its own fillers, because the placer matches the implant of the neighbours.
FILL_CELLS = $(foreach vt,$(REPAIR_VT),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))

# FINAL
VIEWS = $(BUILD)/views
LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,$(REPAIR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fake.*
PICTURE = runs/layout.png
PICTURE_WIDTH = 900
SOUTH_ROW_PICTURE = runs/south_row_m6.png
SOUTH_ROW_WIDTH = 800
SOUTH_ROW_UM = 0,0,236.736,90

# The fast corner uses the same Vt groups as the slow one. The SRAMs have a typical view only.
fast_libs = $(addprefix $(BUILD)/lib/,$(notdir $(patsubst %.gz,%,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(KIT_LIBS)/asap7sc7p5t_$(group)_$(1)VT_FF_nldm_*.lib*)))))
FAST_LIBS := $(foreach vt,$(REPAIR_VT),$(call fast_libs,$(vt)))

export FAST_LIBS GATE_FANOUT GATE_CELL GATE_TREE_SINKS CTS_BUFFERS CTS_ROOT_BUFFER CLOCK_WIRE_LAYER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
export SETUP_REPAIR SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT TREE_DISPLACEMENT CTS_PLACEMENT SCAN_PORT_HOLD_MARGIN SLEW_MARGIN ROUTE_HOLD_MARGIN
export ROUTING_ADJUSTMENTS SKEW_INPUT_SLACK SKEW_PARENT_SLEW MACRO_HOLD_MARGIN MACRO_HOLD_CELL ANTENNA_ITERATIONS ROUTE_END_ITERATION FILL_CELLS

BACKEND_LOAD := flow/checks.tcl
ROUTE_LOAD := $(BACKEND_LOAD) flow/checkpoint.tcl

.PHONY: cts route final views handoff compare-views

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.gds $(PICTURE) $(SOUTH_ROW_PICTURE)
views: $(foreach view,slow.lib fast.lib lef func.sdc shift.sdc gds v spef,$(VIEWS)/$(TOP).$(view))

# CLOCK TREE
$(eval $(call inputs,4_1_tree,$(BUILD)/3_place.odb constraints/func.sdc constraints/common.sdc flow/cts.tcl $(BACKEND_LOAD),REPAIR_VT DONT_USE GATE_FANOUT GATE_CELL GATE_TREE_SINKS CTS_BUFFERS CTS_ROOT_BUFFER CLOCK_WIRE_LAYER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SETUP_REPAIR SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT TREE_DISPLACEMENT CTS_PLACEMENT))
$(BUILD)/4_1_tree.odb: $(BUILD)/4_1_tree.inputs $(LIBS) $(FAST_LIBS)
	STEP=tree INPUT=$(BUILD)/3_place.odb SDC=constraints/func.sdc OUTPUT=$@ $(OPENROAD) -log $(LOGS)/4_1_tree.log flow/cts.tcl

# Scan shifting is timed in a session of its own, because a mode's constraints cannot be unloaded.
$(eval $(call inputs,4_cts,$(BUILD)/4_1_tree.odb constraints/shift.sdc constraints/common.sdc flow/cts.tcl $(BACKEND_LOAD),REPAIR_VT DONT_USE CLOCK_WIRE_LAYER HOLD_MARGIN SCAN_PORT_HOLD_MARGIN MACRO_HOLD_CELL HOLD_BUFFER_PERCENT TREE_DISPLACEMENT))
$(BUILD)/4_cts.odb: $(BUILD)/4_cts.inputs $(LIBS) $(FAST_LIBS)
	STEP=shift INPUT=$(BUILD)/4_1_tree.odb SDC=constraints/shift.sdc OUTPUT=$@ $(OPENROAD) -log $(LOGS)/4_2_shift_hold.log flow/cts.tcl

# ROUTING
$(eval $(call inputs,5_1_global,$(BUILD)/4_cts.odb constraints/func.sdc constraints/common.sdc flow/route.tcl $(ROUTE_LOAD),MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENTS SKEW_INPUT_SLACK SKEW_PARENT_SLEW MACRO_HOLD_MARGIN MACRO_HOLD_CELL SETUP_MARGIN ROUTE_HOLD_MARGIN SLEW_MARGIN HOLD_BUFFER_PERCENT ANTENNA_ITERATIONS FILL_CELLS))
$(BUILD)/5_1_global.odb: $(BUILD)/5_1_global.inputs $(LIBS) $(FAST_LIBS)
	STEP=global INPUT=$(BUILD)/4_cts.odb SDC=constraints/func.sdc OUTPUT=$@ $(OPENROAD) -log $(LOGS)/5_1_global.log flow/route.tcl

$(eval $(call inputs,5_route,$(BUILD)/5_1_global.odb constraints/func.sdc constraints/common.sdc flow/route.tcl $(ROUTE_LOAD),ROUTE_END_ITERATION))
$(BUILD)/5_route.odb: $(BUILD)/5_route.inputs $(LIBS) $(FAST_LIBS)
	STEP=detail INPUT=$(BUILD)/5_1_global.odb SDC=constraints/func.sdc OUTPUT=$@ $(OPENROAD) -log $(LOGS)/5_2_detail.log flow/route.tcl

# FINAL VIEWS
$(eval $(call inputs,6_final,$(BUILD)/5_3_eco.odb constraints/func.sdc constraints/common.sdc flow/final.tcl flow/extract.tcl))
$(BUILD)/6_final.odb: $(BUILD)/6_final.inputs $(LIBS) $(FAST_LIBS)
	INPUT=$(BUILD)/5_3_eco.odb SDC=constraints/func.sdc OUTPUT=$@ $(OPENROAD) -log $(LOGS)/6_final.log flow/final.tcl

# HAND-OFF VIEWS
# The timing models are written from the views constraints, one corner a session, and their arcs
# are then moved by what the OCV derates add at each pin. The SDC of each mode is written as the
# session read it, with the reference pins resolved. The GDS, netlist and SPEF of the final stage
# are linked in, so that the folder holds every view.
$(VIEWS)/$(TOP).%.lib: $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views.tcl scripts/ocv_model.py constraints/views.sdc constraints/func.sdc constraints/common.sdc $(LIBS) $(FAST_LIBS) | $(LOGS) $(REPORTS)
	mkdir -p $(VIEWS)
	VIEW=lib CORNER=$* INPUT=$< SDC=constraints/views.sdc SPEF=$(BUILD)/6_final.spef VIEWS=$(VIEWS) \
	  MODEL=$(REPORTS)/7_views_$*_underated.lib FIGURES=$(REPORTS)/7_views_$*_ocv.tsv \
	  $(OPENROAD) -log $(LOGS)/7_views_$*.log flow/views.tcl
	$(PYTHON) scripts/ocv_model.py apply $(REPORTS)/7_views_$*_underated.lib $(REPORTS)/7_views_$*_ocv.tsv $@

$(VIEWS)/$(TOP).%.sdc: $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views.tcl constraints/%.sdc constraints/common.sdc $(LIBS) | $(LOGS)
	mkdir -p $(VIEWS)
	VIEW=sdc CORNER=slow MODE=$* INPUT=$< SDC=constraints/$*.sdc SPEF=$(BUILD)/6_final.spef VIEWS=$(VIEWS) \
	  $(OPENROAD) -log $(LOGS)/7_views_$*_sdc.log flow/views.tcl

$(VIEWS)/$(TOP).lef: $(BUILD)/6_final.odb flow/views.tcl | $(LOGS)
	mkdir -p $(VIEWS)
	VIEW=lef CORNER=slow INPUT=$< VIEWS=$(VIEWS) $(OPENROAD) -log $(LOGS)/7_views_lef.log flow/views.tcl

# The final stage writes its netlist and SPEF beside the database.
$(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb ;

$(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef: $(VIEWS)/$(TOP).%: $(BUILD)/6_final.%
	mkdir -p $(VIEWS)
	ln -sf ../$(notdir $<) $@

# The committed copies in views/ are what sign-off compares with the ones just built.
HANDOFF = $(foreach view,lef slow.lib fast.lib,views/$(TOP).$(view))

handoff: $(HANDOFF)

views/%: $(VIEWS)/%
	mkdir -p views
	cp $< $@

# Liberty and routed timing at the same ports, one corner a session, at the output load of mode func.
# A model figure more than 0.5 ps under the block's derated timing fails.
compare-views: $(foreach corner,slow fast,$(VIEWS)/$(TOP).$(corner).lib) flow/compare_views.tcl scripts/compare_views.py scripts/ocv_model.py | $(REPORTS)
	@load=$$(sed -n 's/^set_load \([0-9.]*\) \[all_outputs\]$$/\1/p' constraints/common.sdc); \
	test -n "$$load" || { echo "compare-views: no set_load on all outputs in constraints/common.sdc"; exit 1; }; \
	for corner in slow fast; do \
	  LOAD=$$load CORNER=$$corner INPUT=$(BUILD)/6_final.odb SDC=constraints/views.sdc SPEF=$(BUILD)/6_final.spef \
	    OUTPUT=$(REPORTS)/compare_views_$$corner.tsv $(OPENROAD) -log $(LOGS)/7_compare_$$corner.log flow/compare_views.tcl || exit 1; \
	done; \
	$(PYTHON) scripts/compare_views.py $(VIEWS)/$(TOP) $(REPORTS)/compare_views $$load > $(REPORTS)/compare_views.rst
	@cat $(REPORTS)/compare_views.rst
	@$(PYTHON) scripts/ocv_model.py check --limit 0.5 $(REPORTS)/compare_views.rst

# The layer map finds its LEFs relative to the DEF, so it is written beside it.
$(BUILD)/klayout.lyt: $(LAYER_MAP)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LAYER_MAP) --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt $(CELL_GDS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }

# OpenROAD's save_image writes nothing when the GUI runs offscreen here, so KLayout draws the
# picture. The README's shows the cells shaded by unit, the macros and the M6 and M7 straps.
$(PICTURE): $(BUILD)/6_final.odb scripts/layout_picture.py | $(LOGS)
	INPUT=$< OUTPUT=$@ WIDTH=$(PICTURE_WIDTH) $(ODB_PYTHON) scripts/layout_picture.py > $(LOGS)/6_picture.log 2>&1 \
	  || { tail -5 $(LOGS)/6_picture.log; exit 1; }

# M6 alone over the south macro row, where the pass-through crosses the tone and survivor banks.
$(SOUTH_ROW_PICTURE): $(BUILD)/6_final.gds
	$(PYTHON_EXE) -c "$$PICTURE_SCRIPT" $< $(PLATFORM_DIR)/KLayout/asap7.lyp $(SOUTH_ROW_WIDTH) $@ 60 $(SOUTH_ROW_UM)

define PICTURE_SCRIPT
import sys
import klayout.lay as lay
import klayout.db as db
gds, layers, width, picture, shown = sys.argv[1:6]
view = lay.LayoutView()
view.load_layout(gds)
view.load_layer_props(layers)
view.set_config("background-color", "#000000")
view.max_hier()
metals = {int(number) for number in shown.split(",")}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.source_layer in metals
    view.set_layer_properties(layer, properties)
    layer.next()
box = view.active_cellview().cell.dbbox()
if len(sys.argv) > 6:
    box = db.DBox(*[float(number) for number in sys.argv[6].split(",")])
height = round(int(width) * box.height() / box.width())
view.save_image_with_options(picture, int(width), height, 0, 0, 0, box, False)
endef
export PICTURE_SCRIPT

# REVIEW PATHS
# An earlier database can be reported with DB=file.odb SPEF=, which estimates the parasitics.
.PHONY: review-paths
review-paths: DB ?= $(BUILD)/6_final.odb
review-paths: SPEF ?= $(BUILD)/6_final.spef
review-paths: $(LIBS) $(FAST_LIBS) | $(REPORTS)
	@test -f "$(DB)" || { echo "REVIEW PATHS FAIL: no database $(DB), use make review-paths DB=file.odb"; exit 1; }
	@failed=""; \
	for session in func_slow func_fast shift_slow shift_fast; do \
	  MODE=$${session%_*} CORNER=$${session#*_} INPUT=$(DB) SPEF=$(SPEF) \
	    $(OPENROAD) -log $(REPORTS)/review_$$session.log flow/review_paths.tcl || failed="$$failed $$session"; \
	done; \
	if [ -n "$$failed" ]; then echo "REVIEW PATHS FAIL:$$failed"; exit 1; fi; \
	echo "REVIEW PATHS PASS: reports in $(REPORTS)/review_*.rpt"
