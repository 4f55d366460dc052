SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/common/platform.mk

BUILD := build
STAMP := flow/common/stamp.sh
RTL_FILES = $(shell cat rtl/files.f)

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS PNR_DONT_USE THREADS

.PHONY: all synth floorplan pdn place abstract picture model bench early equiv checks ci signoff FORCE
all: place

# slice
SLICE := $(BUILD)/qm_slice
SLICE_SDC := constraints/qm_slice_func.sdc
SLICE_SHIFT_SDC := constraints/qm_slice_shift.sdc
include flow/slice/slice.mk

$(SLICE)/synth.sha: FORCE
	@$(STAMP) $@ rtl/files.f $(RTL_FILES) $(SYNTH_SCRIPT) $(SLICE_SDC) flow/common/platform.mk

$(SLICE)/synth.v: $(SLICE)/synth.sha
	rm -rf $(SLICE)/stages
	SYNTH_TOP=qm_slice SYNTH_FILES=rtl/files.f SYNTH_SDC=$(SLICE_SDC) SYNTH_OUT=$@ \
	SYNTH_REPORT=$(SLICE)/synth.counts.txt SYNTH_STAGES=$(SLICE)/stages \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_RUN) > $(SLICE)/synth.log 2>&1

$(SLICE)/floorplan.sha: $(SLICE)/synth.v FORCE
	@$(STAMP) $@ $< flow/slice/floorplan.py flow/slice/floorplan.tcl flow/slice/slice.mk \
	  flow/common/load.tcl flow/common/timing.tcl flow/common/scan_swap.tcl $(SLICE_SDC)

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.sha
	python3 flow/slice/floorplan.py --die $(SLICE_DIE) --lef $(MACRO_LEFS) --netlist $(SLICE)/synth.v \
	  --outline $(SLICE)/outline.tcl --macros $(SLICE)/macros.tcl --pins $(SLICE)/pins.tcl
	NETLIST=$(SLICE)/synth.v SDC=$(SLICE_SDC) LIBS="$(LIBS_SS)" OUT=$(SLICE)/floorplan \
	FLOORPLAN_TCL=$(SLICE)/outline.tcl MACRO_TCL=$(SLICE)/macros.tcl PIN_TCL=$(SLICE)/pins.tcl \
	$(PNR_RUN) flow/slice/floorplan.tcl > $(SLICE)/floorplan.log 2>&1

$(SLICE)/pdn.sha: $(SLICE)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/slice/pdn.tcl

$(SLICE)/pdn.odb: $(SLICE)/pdn.sha
	IN=$(SLICE)/floorplan OUT=$(SLICE)/pdn LIBS="$(LIBS_SS)" \
	$(PNR_RUN) flow/slice/pdn.tcl > $(SLICE)/pdn.log 2>&1

$(SLICE)/place.sha: $(SLICE)/pdn.odb FORCE
	@$(STAMP) $@ $< flow/slice/place.tcl flow/slice/slice.mk flow/common/scan_stitch.tcl $(SLICE_SDC)

$(SLICE)/place.odb: $(SLICE)/place.sha
	IN=$(SLICE)/pdn OUT=$(SLICE)/place SDC=$(SLICE_SDC) LIBS="$(LIBS_SS)" \
	SCAN_CHAINS=$(SCAN_CHAINS) PLACE_DENSITY=$(PLACE_DENSITY) \
	$(PNR_RUN) flow/slice/place.tcl > $(SLICE)/place.log 2>&1

synth: $(SLICE)/synth.v
floorplan: $(SLICE)/floorplan.odb
pdn: $(SLICE)/pdn.odb
place: $(SLICE)/place.odb

FORCE:
