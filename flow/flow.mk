include flow/settings.mk

TOP := rpdcch
DESIGN_JSON ?= design.json
BUILD ?= build/$(TOP)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
THREADS ?= 8

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_32x46
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(REPAIR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIBS)/$(macro).lib)

# Yosys and ABC read plain Liberty, so the slow-corner files are unpacked once.
slow_libs = $(addprefix $(BUILD)/lib/,$(notdir $(patsubst %.gz,%,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(KIT_LIBS)/asap7sc7p5t_$(group)_$(1)VT_SS_nldm_*.lib*)))))
SYNTH_LIBS := $(call slow_libs,$(SYNTH_VT))
LIBS := $(foreach vt,$(REPAIR_VT),$(call slow_libs,$(vt)))

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

export TOP PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SYNTH_LIBS LIBS
export SYNTH_PERIOD_PS SYNTH_VT DONT_USE UTILIZATION ASPECT MIN_CORE_HEIGHT CORE_MARGIN
export MACRO_HALO PIN_CHANNEL COLUMN_DENSITY ACS_REGION ACS_INSTANCES
export GRID_HALO_Y RAIL_PITCH M5_PITCH M6_PITCH M7_PITCH TAP_DISTANCE
export PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS_CLK SCAN_CHAINS_PCLK
export REPORTS

OPENROAD = openroad -no_splash -exit -threads $(THREADS)
ODB_PYTHON = openroad -no_splash -exit -python

# A stage reruns only when the content of one of its input files or the value of one of
# its settings changed: each stage depends on a list of checksums and settings that is
# rewritten only when it differs.
define inputs
$(BUILD)/$(1).inputs: $(2) FORCE | $(BUILD)/lib $(LOGS) $(REPORTS)
	@sha256sum $(2) > $$@.new
	@echo '$(foreach setting,$(3),$(setting)=$($(setting)))' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: synth floorplan place check-floorplan

FORCE:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb $(REPORTS)/3_place_shift_setup.rpt

$(BUILD)/lib $(LOGS) $(REPORTS):
	mkdir -p $@

$(BUILD)/lib/%.lib: | $(BUILD)/lib
	if [ -f $(KIT_LIBS)/$*.lib.gz ]; then gunzip -c $(KIT_LIBS)/$*.lib.gz > $@; else cp $(KIT_LIBS)/$*.lib $@; fi

# SYNTHESIS
$(eval $(call inputs,synth,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl,SYNTH_PERIOD_PS SYNTH_VT DONT_USE))
$(BUILD)/synth.v: $(BUILD)/synth.inputs $(SYNTH_LIBS)
	BUILD=$(BUILD) NETLIST=$@ RTL_FILES="$(RTL_FILES)" yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl > /dev/null

# FLOORPLAN
LOAD := flow/load.tcl flow/checks.tcl
$(eval $(call inputs,2_1_floorplan,$(BUILD)/synth.v constraints/func.sdc constraints/common.sdc flow/floorplan.tcl $(LOAD),REPAIR_VT DONT_USE UTILIZATION ASPECT MIN_CORE_HEIGHT CORE_MARGIN))
$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.inputs $(LIBS)
	NETLIST=$(BUILD)/synth.v SDC=constraints/func.sdc OUTPUT=$@ $(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/floorplan.tcl

$(eval $(call inputs,2_2_scan,$(BUILD)/2_1_floorplan.odb flow/scan.py flow/netlist.py))
$(BUILD)/2_2_scan.odb: $(BUILD)/2_2_scan.inputs
	STEP=swap INPUT=$(BUILD)/2_1_floorplan.odb OUTPUT=$@ $(ODB_PYTHON) -log $(LOGS)/2_2_scan.log flow/scan.py > $(LOGS)/2_2_scan.out || { tail -5 $(LOGS)/2_2_scan.out; exit 1; }

$(eval $(call inputs,2_3_macros,$(BUILD)/2_2_scan.odb flow/macros.py flow/netlist.py,MACRO_HALO PIN_CHANNEL COLUMN_DENSITY ACS_REGION))
$(BUILD)/2_3_macros.odb: $(BUILD)/2_3_macros.inputs
	INPUT=$(BUILD)/2_2_scan.odb OUTPUT=$@ $(ODB_PYTHON) -log $(LOGS)/2_3_macros.log flow/macros.py > $(LOGS)/2_3_macros.out || { tail -5 $(LOGS)/2_3_macros.out; exit 1; }

$(eval $(call inputs,2_4_power,$(BUILD)/2_3_macros.odb flow/power.tcl $(LOAD),MACRO_HALO GRID_HALO_Y RAIL_PITCH M5_PITCH M6_PITCH M7_PITCH TAP_DISTANCE))
$(BUILD)/2_4_power.odb: $(BUILD)/2_4_power.inputs
	INPUT=$(BUILD)/2_3_macros.odb OUTPUT=$@ $(OPENROAD) -log $(LOGS)/2_4_power.log flow/power.tcl

$(eval $(call inputs,2_floorplan,$(BUILD)/2_4_power.odb flow/registers.py flow/netlist.py,ACS_INSTANCES))
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs
	INPUT=$(BUILD)/2_4_power.odb OUTPUT=$@ $(ODB_PYTHON) -log $(LOGS)/2_5_registers.log flow/registers.py > $(LOGS)/2_5_registers.out || { tail -5 $(LOGS)/2_5_registers.out; exit 1; }

# PLACEMENT
$(eval $(call inputs,3_1_global,$(BUILD)/2_floorplan.odb constraints/func.sdc constraints/common.sdc flow/global_place.tcl $(LOAD),PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(BUILD)/3_1_global.odb: $(BUILD)/3_1_global.inputs
	INPUT=$(BUILD)/2_floorplan.odb SDC=constraints/func.sdc OUTPUT=$@ $(OPENROAD) -log $(LOGS)/3_1_global.log flow/global_place.tcl

$(eval $(call inputs,3_2_stitched,$(BUILD)/3_1_global.odb flow/scan.py flow/netlist.py,SCAN_CHAINS_CLK SCAN_CHAINS_PCLK))
$(BUILD)/3_2_stitched.odb: $(BUILD)/3_2_stitched.inputs
	STEP=stitch INPUT=$(BUILD)/3_1_global.odb OUTPUT=$@ $(ODB_PYTHON) -log $(LOGS)/3_2_scan_stitch.log flow/scan.py > $(LOGS)/3_2_scan_stitch.out || { tail -5 $(LOGS)/3_2_scan_stitch.out; exit 1; }

$(eval $(call inputs,3_place,$(BUILD)/3_2_stitched.odb constraints/func.sdc constraints/common.sdc flow/detail_place.tcl $(LOAD)))
$(BUILD)/3_place.odb: $(BUILD)/3_place.inputs
	INPUT=$(BUILD)/3_2_stitched.odb SDC=constraints/func.sdc OUTPUT=$@ $(OPENROAD) -log $(LOGS)/3_3_detail.log flow/detail_place.tcl

$(REPORTS)/3_place_shift_setup.rpt: $(BUILD)/3_place.odb constraints/shift.sdc flow/report_shift.tcl
	INPUT=$< SDC=constraints/shift.sdc $(OPENROAD) -log $(LOGS)/3_4_shift_report.log flow/report_shift.tcl

# CHECKS
check-floorplan: $(BUILD)/3_place.odb
	INPUT=$(BUILD)/3_place.odb $(ODB_PYTHON) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.py
