TOP := $(BUILD)/qm_top
TOP_SDC := constraints/qm_top_func.sdc
TOP_SHIFT_SDC := constraints/qm_top_shift.sdc
TOP_SDC_FILES := $(TOP_SDC) $(TOP_SHIFT_SDC) constraints/qm_top_interfaces.sdc
SLICE_VIEWS ?= $(SLICE)/views
TOP_MACRO_LEFS = $(SLICE_VIEWS)/qm_slice.lef
# the top's layout reads the slice at ss through its budgets; sign-off and flat timing read the slice's own views
TOP_SLICE_LIB_SS = $(SLICE_VIEWS)/qm_slice_budget_ss.lib
TOP_LIBS_SS = $(LIBS_SS) $(TOP_SLICE_LIB_SS)
TOP_LIBS_FF = $(LIBS_FF) $(SLICE_VIEWS)/qm_slice_ff.lib
TOP_PLACE_DENSITY = 0.45
TOP_SCAN_CHAINS = 32
# synthesis times late paths 5% above the layout's derate, for the spine's long wires
TOP_SYNTH_LATE_DERATE = 1.10
TOP_SYNTH_FILES ?= rtl/files.f
TOP_CLOCK_SKEW = 30
TOP_HOLD_MARGIN = 10
# setup margin of the repairs: the flat check and sign-off read the slices and wires a few ps apart from the layout
TOP_SETUP_MARGIN = 20
# scan chains stitched again in clock-tree order once the tree is built, which takes a quarter of the hold buffers
TOP_SCAN_ORDER ?= 1
# reach of the port registers from their ports in um, by interface, derived from the port budgets in the
# partition budgets document
TOP_PORT_REACH = enq_ 116 occ_ 116 deq_req_ 162 deq_rsp_ 139 s_axi_ 370
TOP_ROUTE_SECONDS = 3600
# clock gates also delayed for their registers' inputs (data), or for their enables alone (empty)
TOP_GATE_SKEW ?=
# margins in ps of the final stage's threshold swaps, for endpoints and for output ports, empty for none
TOP_SETUP_ECO ?=
# layers for the spine crossings that global routes leave short of setup, empty for none
TOP_CROSSING_LAYERS ?=
SLICE_GDS = $(SLICE)/final.gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: top-synth top-floorplan top-pdn top-place top-picture top-cts top-route top-gds top-final-picture top-views
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-picture: $(TOP)/place.png
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-views: $(TOP)/views/qm_top.v $(TOP)/views/qm_top_ss.spef $(TOP)/views/qm_top_ff.spef
top-final-picture: $(TOP)/final.png

$(TOP)/synth.sha: $(SLICE_VIEWS)/qm_slice.lef $(TOP_SLICE_LIB_SS) FORCE
	@$(STAMP) $@ $(TOP_SYNTH_FILES) $(shell cat $(TOP_SYNTH_FILES)) $(SYNTH_SCRIPT) $(TOP_SDC_FILES) $(TOP_SLICE_LIB_SS) \
	  flow/common/platform.mk flow/top/top.mk

$(TOP)/synth.v: $(TOP)/synth.sha
	rm -rf $(TOP)/stages
	SYNTH_TOP=qm_top SYNTH_FILES=$(TOP_SYNTH_FILES) SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$@ \
	SYNTH_REPORT=$(TOP)/synth.counts.txt SYNTH_STAGES=$(TOP)/stages SYNTH_BLACKBOX=qm_slice \
	SYNTH_LIBS="$(TOP_LIBS_SS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LATE_DERATE=$(TOP_SYNTH_LATE_DERATE) \
	$(SYNTH_RUN) > $(TOP)/synth.log 2>&1

$(TOP)/floorplan.sha: $(TOP)/synth.v FORCE
	@$(STAMP) $@ $< $(TOP_MACRO_LEFS) $(TOP_SLICE_LIB_SS) flow/top/floorplan.py flow/top/floorplan.tcl \
	  flow/top/top.mk flow/common/load.tcl flow/common/timing.tcl flow/common/scan_swap.tcl $(TOP_SDC_FILES)

$(TOP)/floorplan.odb: $(TOP)/floorplan.sha
	python3 flow/top/floorplan.py $(TOP_MACRO_LEFS) $(TECH_LEF) $(TOP)/synth.v $(TOP)/floorplan_plan.tcl \
	  $(TOP)/floorplan_sizes.tcl $(TOP)/floorplan.txt
	NETLIST=$(TOP)/synth.v SDC=$(TOP_SDC) LIBS="$(TOP_LIBS_SS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	PLAN=$(TOP)/floorplan_plan.tcl SIZES=$(TOP)/floorplan_sizes.tcl OUT=$(TOP)/floorplan \
	$(PNR_RUN) flow/top/floorplan.tcl > $(TOP)/floorplan.log 2>&1

$(TOP)/pdn.sha: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/top/pdn.tcl

$(TOP)/pdn.odb: $(TOP)/pdn.sha
	IN=$(TOP)/floorplan OUT=$(TOP)/pdn LIBS="$(TOP_LIBS_SS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	SIZES=$(TOP)/floorplan_sizes.tcl \
	$(PNR_RUN) flow/top/pdn.tcl > $(TOP)/pdn.log 2>&1

$(TOP)/place.sha: $(TOP)/pdn.odb FORCE
	@$(STAMP) $@ $< flow/top/place.tcl flow/top/port_chains.tcl flow/top/top.mk flow/common/scan_stitch.tcl $(TOP_SDC_FILES)

$(TOP)/place.odb: $(TOP)/place.sha
	IN=$(TOP)/pdn OUT=$(TOP)/place SDC=$(TOP_SDC) LIBS="$(TOP_LIBS_SS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	SIZES=$(TOP)/floorplan_sizes.tcl PLACE_DENSITY=$(TOP_PLACE_DENSITY) SCAN_CHAINS=$(TOP_SCAN_CHAINS) SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
	PORT_REACH="$(TOP_PORT_REACH)" $(PNR_RUN) flow/top/place.tcl > $(TOP)/place.log 2>&1

$(TOP)/place.png: $(TOP)/place.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/place.def LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" OUT=$@ \
	$(LAYOUT_VIEWER) -no_init -no_splash -exit flow/top/picture.tcl > $(TOP)/picture.log 2>&1

$(TOP)/cts.sha: $(TOP)/place.odb FORCE
	@$(STAMP) $@ $< flow/top/cts.tcl flow/top/scan_order.tcl flow/top/corners.tcl flow/top/top.mk flow/common/port_reference.tcl \
	  $(TOP_SDC_FILES) $(SLICE_VIEWS)/qm_slice_ff.lib

$(TOP)/cts.odb: $(TOP)/cts.sha
	IN=$(TOP)/place OUT=$(TOP)/cts SDC=$(TOP_SDC) LIBS="$(TOP_LIBS_SS)" LIBS_FF="$(TOP_LIBS_FF)" \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" CLOCK_SKEW=$(TOP_CLOCK_SKEW) HOLD_MARGIN=$(TOP_HOLD_MARGIN) SETUP_MARGIN=$(TOP_SETUP_MARGIN) SCAN_ORDER=$(TOP_SCAN_ORDER) \
	GATE_SKEW=$(TOP_GATE_SKEW) \
	$(PNR_RUN) flow/top/cts.tcl > $(TOP)/cts.log 2>&1

$(TOP)/route.sha: $(TOP)/cts.odb FORCE
	@$(STAMP) $@ $< flow/top/route.tcl flow/top/port_chains.tcl flow/top/corners.tcl flow/top/top.mk flow/common/port_reference.tcl \
	  flow/top/crossings.tcl \
	  $(TOP_SDC_FILES)

$(TOP)/route.odb: $(TOP)/route.sha
	IN=$(TOP)/cts OUT=$(TOP)/route SDC=$(TOP_SDC) LIBS="$(TOP_LIBS_SS)" LIBS_FF="$(TOP_LIBS_FF)" \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" HOLD_MARGIN=$(TOP_HOLD_MARGIN) SETUP_MARGIN=$(TOP_SETUP_MARGIN) ROUTE_SECONDS=$(TOP_ROUTE_SECONDS) \
	CROSSING_LAYERS=$(TOP_CROSSING_LAYERS) \
	$(PNR_RUN) flow/top/route.tcl > $(TOP)/route.log 2>&1

# last edits on the routed database: stacked buffers on the slice-to-port chains, with their nets routed again
$(TOP)/final.sha: $(TOP)/route.odb FORCE
	@$(STAMP) $@ $< flow/top/final.tcl flow/top/port_chains.tcl flow/top/corners.tcl flow/top/top.mk flow/common/port_reference.tcl \
	  $(TOP_SDC_FILES)

$(TOP)/final.odb: $(TOP)/final.sha
	IN=$(TOP)/route OUT=$(TOP)/final SDC=$(TOP_SDC) LIBS="$(TOP_LIBS_SS)" LIBS_FF="$(TOP_LIBS_FF)" \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" ROUTE_SECONDS=$(TOP_ROUTE_SECONDS) HOLD_MARGIN=$(TOP_HOLD_MARGIN) SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
	SETUP_ECO="$(TOP_SETUP_ECO)" \
	$(PNR_RUN) flow/top/final.tcl > $(TOP)/final.log 2>&1

$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb ;

# the slice is merged as drawn once it has a GDS, else it stays an empty cell and the run says so.
# The kit's register files inside it have no layout and stay empty too.
$(TOP)/final.gds: $(TOP)/final.odb flow/top/gds.py $(wildcard $(SLICE_GDS))
	$(KLAYOUT_PYTHON) flow/top/gds.py --def $(TOP)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(abspath $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)) \
	  --gds $(TOP_CELL_GDS) $(wildcard $(SLICE_GDS)) $(if $(wildcard $(SLICE_GDS)),,--abstract qm_slice) \
	  --allow-empty 'fakeregfile_' --out $@ > $(TOP)/gds.log 2>&1

$(TOP)/final.png: $(TOP)/final.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/final.def LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" OUT=$@ \
	$(LAYOUT_VIEWER) -no_init -no_splash -exit flow/top/picture.tcl > $(TOP)/final_picture.log 2>&1

# routed netlist and extracted wires of the top, for flat timing with the slices
$(TOP)/views/qm_top_%.spef: $(TOP)/final.odb flow/top/views.tcl
	mkdir -p $(TOP)/views
	IN=$(TOP)/final SPEF=$@ LIBS="$(TOP_LIBS_SS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	$(PNR_RUN) flow/top/views.tcl > $(TOP)/views/$*.log 2>&1

$(TOP)/views/qm_top.v: $(TOP)/final.odb
	mkdir -p $(TOP)/views
	cp $(TOP)/final.v $@
