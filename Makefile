SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/common/platform.mk

BUILD := build
STAMP := flow/common/stamp.sh

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS PNR_DONT_USE THREADS SYNTH_DONT_USE
export LIBS = $(LIBS_SS)

# where port delays count from in the layout, see flow/common/port_reference.tcl
PORT_REFERENCE ?= names
export PORT_REFERENCE
export SYNTH_LIBS = $(LIBS_SS)

.PHONY: all synth floorplan pdn place cts grt route final gds views abstract picture model bench early equiv checks xcheck scan-shift tests flow routed ci signoff signoff-space release-sums release-sums-check FORCE
all: cts

# slice
SLICE_LEVEL := qm_slice
TOP_LEVEL := qm_top
SLICE := $(BUILD)/qm_slice
SLICE_SDC := constraints/qm_slice_func.sdc
SLICE_SHIFT_SDC := constraints/qm_slice_shift.sdc
include flow/slice/slice.mk

SLICE_SYNTH_FILES ?= rtl/files.f

$(SLICE)/synth.sha: FORCE
	@$(STAMP) $@ $(SLICE_SYNTH_FILES) $(shell cat $(SLICE_SYNTH_FILES)) $(SYNTH_SCRIPT) $(SLICE_SDC) flow/common/platform.mk

$(SLICE)/synth.v: $(SLICE)/synth.sha
	rm -rf $(SLICE)/stages
	SYNTH_TOP=qm_slice SYNTH_FILES=$(SLICE_SYNTH_FILES) SYNTH_SDC=$(SLICE_SDC) SYNTH_OUT=$@ \
	SYNTH_REPORT=$(SLICE)/synth.counts.txt SYNTH_STAGES=$(SLICE)/stages \
	$(SYNTH_RUN) > $(SLICE)/synth.log 2>&1

$(SLICE)/floorplan.sha: $(SLICE)/synth.v FORCE
	@$(STAMP) $@ $< flow/slice/floorplan.py flow/slice/floorplan.tcl flow/slice/slice.mk \
	  flow/common/load.tcl flow/common/timing.tcl flow/common/scan_swap.tcl $(SLICE_SDC)

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.sha
	python3 flow/slice/floorplan.py --die $(SLICE_DIE) --lef $(MACRO_LEFS) --netlist $(SLICE)/synth.v \
	  --outline $(SLICE)/outline.tcl --macros $(SLICE)/macros.tcl --pins $(SLICE)/pins.tcl
	NETLIST=$(SLICE)/synth.v SDC=$(SLICE_SDC) OUT=$(SLICE)/floorplan \
	FLOORPLAN_TCL=$(SLICE)/outline.tcl MACRO_TCL=$(SLICE)/macros.tcl PIN_TCL=$(SLICE)/pins.tcl \
	$(PNR_RUN) flow/slice/floorplan.tcl > $(SLICE)/floorplan.log 2>&1

$(SLICE)/pdn.sha: $(SLICE)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/slice/pdn.tcl

$(SLICE)/pdn.odb: $(SLICE)/pdn.sha
	IN=$(SLICE)/floorplan OUT=$(SLICE)/pdn \
	$(PNR_RUN) flow/slice/pdn.tcl > $(SLICE)/pdn.log 2>&1

$(SLICE)/place.sha: $(SLICE)/pdn.odb FORCE
	@$(STAMP) $@ $< flow/slice/place.tcl flow/slice/slice.mk flow/common/scan_stitch.tcl $(SLICE_SDC)

$(SLICE)/place.odb: $(SLICE)/place.sha
	IN=$(SLICE)/pdn OUT=$(SLICE)/place SDC=$(SLICE_SDC) \
	SCAN_CHAINS=$(SCAN_CHAINS) PLACE_DENSITY=$(PLACE_DENSITY) \
	$(PNR_RUN) flow/slice/place.tcl > $(SLICE)/place.log 2>&1

$(SLICE)/cts.sha: $(SLICE)/place.odb FORCE
	@$(STAMP) $@ $< flow/slice/cts.tcl flow/slice/slice.mk flow/common/port_reference.tcl $(SLICE_SDC)

$(SLICE)/cts.odb: $(SLICE)/cts.sha
	IN=$(SLICE)/place OUT=$(SLICE)/cts SDC=$(SLICE_SDC) HOLD_MARGIN=$(HOLD_MARGIN) \
	$(PNR_RUN) flow/slice/cts.tcl > $(SLICE)/cts.log 2>&1

$(SLICE)/grt.sha: $(SLICE)/cts.odb FORCE
	@$(STAMP) $@ $< flow/slice/global_route.tcl flow/slice/corners.tcl flow/slice/slice.mk flow/common/port_reference.tcl $(SLICE_SDC)

$(SLICE)/grt.odb: $(SLICE)/grt.sha
	IN=$(SLICE)/cts OUT=$(SLICE)/grt SDC=$(SLICE_SDC) HOLD_MARGIN=$(HOLD_MARGIN) \
	$(PNR_RUN) flow/slice/global_route.tcl > $(SLICE)/grt.log 2>&1

$(SLICE)/route.sha: $(SLICE)/grt.odb FORCE
	@$(STAMP) $@ $< flow/slice/route.tcl flow/slice/corners.tcl flow/common/port_reference.tcl $(SLICE_SDC)

$(SLICE)/route.odb: $(SLICE)/route.sha
	IN=$(SLICE)/grt OUT=$(SLICE)/route SDC=$(SLICE_SDC) \
	$(PNR_RUN) flow/slice/route.tcl > $(SLICE)/route.log 2>&1

$(SLICE)/final.sha: $(SLICE)/route.odb FORCE
	@$(STAMP) $@ $< flow/slice/final.tcl flow/slice/corners.tcl flow/slice/slice.mk flow/common/port_reference.tcl $(SLICE_SDC)

$(SLICE)/final.odb: $(SLICE)/final.sha
	IN=$(SLICE)/route OUT=$(SLICE)/final SDC=$(SLICE_SDC) HOLD_MARGIN=$(HOLD_MARGIN) \
	$(PNR_RUN) flow/slice/final.tcl > $(SLICE)/final.log 2>&1

$(SLICE)/grt.odb $(SLICE)/route.odb $(SLICE)/final.odb: export LIBS_SLOW = $(LIBS_SS)
$(SLICE)/grt.odb $(SLICE)/route.odb $(SLICE)/final.odb: export LIBS_FAST = $(LIBS_FF)

synth: $(SLICE)/synth.v
floorplan: $(SLICE)/floorplan.odb
pdn: $(SLICE)/pdn.odb
place: $(SLICE)/place.odb
cts: $(SLICE)/cts.odb
grt: $(SLICE)/grt.odb
route: $(SLICE)/route.odb
final: $(SLICE)/final.odb

FORCE:

# slice views for the top: the LEF, a Liberty view of each corner written in a session of its own, and once
# the slice is routed its netlist and extracted wires; an earlier stage may stand in with ABSTRACT_STAGE
ABSTRACT_STAGE ?= final
VIEWS := $(SLICE)/views
CLOCK_TREE_BUILT = $(if $(filter place floorplan pdn,$(ABSTRACT_STAGE)),0,1)
ROUTED_VIEW = $(filter final,$(ABSTRACT_STAGE))

$(SLICE)/abstract.sha: $(SLICE)/$(ABSTRACT_STAGE).odb FORCE
	@$(STAMP) $@ $< flow/slice/abstract.tcl $(SLICE_SDC)

$(VIEWS)/qm_slice.lef: $(SLICE)/abstract.sha
	mkdir -p $(VIEWS)
	IN=$(SLICE)/$(ABSTRACT_STAGE) VIEW=lef OUT=$@ \
	$(PNR_RUN) flow/slice/abstract.tcl > $(VIEWS)/lef.log 2>&1

$(VIEWS)/qm_slice_%.lib: $(SLICE)/abstract.sha
	mkdir -p $(VIEWS)
	IN=$(SLICE)/$(ABSTRACT_STAGE) VIEW=$* OUT=$@ SDC=$(SLICE_SDC) CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
	$(if $(ROUTED_VIEW),SPEF=$(VIEWS)/qm_slice_$*.spef) \
	$(PNR_RUN) flow/slice/abstract.tcl > $(VIEWS)/$*.log 2>&1

$(VIEWS)/qm_slice_tt.lib: export LIBS = $(LIBS_TT)
$(VIEWS)/qm_slice_ff.lib: export LIBS = $(LIBS_FF)

$(VIEWS)/qm_slice.v: $(SLICE)/abstract.sha
	mkdir -p $(VIEWS)
	cp $(SLICE)/$(ABSTRACT_STAGE).v $@
	cp $(SLICE_SDC) $(VIEWS)/qm_slice.sdc

# mean clock arrival at the slice's registers at ss, from which the budgets count
$(VIEWS)/insertion_ss.txt: $(VIEWS)/qm_slice_ss.lib flow/slice/insertion.tcl
	IN=$(SLICE)/$(ABSTRACT_STAGE) OUT=$@ SDC=$(SLICE_SDC) SPEF=$(VIEWS)/qm_slice_ss.spef \
	$(PNR_RUN) flow/slice/insertion.tcl > $(VIEWS)/insertion.log 2>&1

# the view that the top's layout reads at ss: the slice's port budgets in place of its own timing
$(VIEWS)/qm_slice_budget_ss.lib: $(VIEWS)/qm_slice_ss.lib $(VIEWS)/insertion_ss.txt flow/top/budget_view.py \
  checks/flat_timing/budgets.py $(SLICE_SDC)
	python3 flow/top/budget_view.py --lib $(VIEWS)/qm_slice_ss.lib --sdc $(SLICE_SDC) \
	  --insertion $(VIEWS)/insertion_ss.txt --out $@ > $(VIEWS)/budget_view.log

abstract views: $(VIEWS)/qm_slice.lef $(foreach corner,ss tt ff,$(VIEWS)/qm_slice_$(corner).lib) $(VIEWS)/qm_slice.v \
  $(VIEWS)/qm_slice_budget_ss.lib

# pictures: cells and macros after placement, everything once routed
$(SLICE)/place.png: $(SLICE)/place.odb flow/slice/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE)/place.def LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" OUT=$@ \
	HIDDEN_LAYERS="$(foreach n,1 2 3 4 5 6 7 8 9,M$(n)) $(foreach n,1 2 3 4 5 6 7 8,V$(n))" RESOLUTION=0.05 \
	$(LAYOUT_VIEWER) -no_init -no_splash -exit flow/slice/picture.tcl > $(SLICE)/picture.log 2>&1

$(SLICE)/final.png: $(SLICE)/final.odb flow/slice/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE)/final.def LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" OUT=$@ \
	HIDDEN_LAYERS="" RESOLUTION=0.1 \
	$(LAYOUT_VIEWER) -no_init -no_splash -exit flow/slice/picture.tcl > $(SLICE)/final_picture.log 2>&1

picture: $(SLICE)/place.png $(SLICE)/final.png

# stream with the kit's cell layouts; the register files have none and stay empty, as in the stock flow
LAYOUT_PYTHON ?= python3
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/final.gds: $(SLICE)/final.odb flow/slice/gds.py
	$(LAYOUT_PYTHON) flow/slice/gds.py --def $(SLICE)/final.def --top qm_slice \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --allow-empty 'fakeregfile_.*' --out $@ > $(SLICE)/gds.log 2>&1

gds: $(SLICE)/final.gds $(SLICE)/final.png

# equivalence of the routed netlist with the rtl
$(SLICE)/equiv/report.json: $(SLICE)/final.odb $(EQUIV_SCRIPT)
	THREADS=$(SIDE_THREADS) $(EQUIV_SCRIPT) qm_slice $(SLICE)/final.v $(SLICE)/stages $(SLICE)/equiv $(SLICE_SYNTH_FILES)


# protocol models, outside ci
model:
	$(MAKE) -C model

# sign-off checks, one configuration at a time
# the flow exports LIBS, which the simulator's own make would pass to the linker
SIGNOFF := env -u LIBS -u SYNTH_LIBS signoff run
LEVELS := qm_slice qm_top

bench:
	status=0; for level in $(LEVELS); do \
	  $(SIGNOFF) signoff/$$level.toml --only lock,design,bench,mutants,coverage -j $(SIDE_THREADS) --out $(BUILD)/signoff/$$level.bench || status=1; \
	done; exit $$status

early: cts abstract top-place
	status=0; \
	$(SIGNOFF) signoff/$(SLICE_LEVEL).toml --early $(SLICE)/cts.def -j $(SIDE_THREADS) --out $(SLICE)/early || status=1; \
	$(SIGNOFF) signoff/$(TOP_LEVEL).toml --early $(TOP)/place.def -j $(SIDE_THREADS) --out $(TOP)/early || status=1; \
	exit $$status

# floorplan and scan targets of the placed levels; a grade's pins and outline against the released ones
checks: cts top-place
	python3 checks/floorplan_check.py --level $(SLICE_LEVEL) --level $(TOP_LEVEL)

# both levels through detailed routing, with the views that the top and flat timing read
flow: final views gds top-route top-gds top-views

# slack, router violations and unrouted nets of both routed levels, against the pending list
routed: flow
	status=0; \
	python3 checks/routed/routed.py --level $(SLICE_LEVEL) --report $(SLICE)/final.wns.txt \
	  --drc $(SLICE)/final.drc.rpt --def $(SLICE)/final.def || status=1; \
	python3 checks/routed/routed.py --level $(TOP_LEVEL) --report $(TOP)/final.report.txt \
	  --drc $(TOP)/final.drc.rpt $(TOP)/final.drc_final.rpt --def $(TOP)/final.def || status=1; \
	exit $$status

# own checks: reset states in four-state simulation, scan shift through every chain, python tests
xcheck:
	SIDE_THREADS=$(SIDE_THREADS) python3 checks/xcheck/xcheck.py qm_slice qm_top

scan-shift: final top-route
	SIDE_THREADS=$(SIDE_THREADS) python3 checks/scan_shift/scan_shift.py $(SLICE)/final.v \
	  --sources rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_64x64.sv
	SIDE_THREADS=$(SIDE_THREADS) python3 checks/scan_shift/scan_shift.py $(TOP)/final.v \
	  --sources checks/scan_shift/qm_slice_stub.sv

tests:
	python3 -m pytest -q tests

# free space that a run needs in the build folder, in GB; on a full disk the stages stop far from the cause
CI_SPACE_GB ?= 10
SIGNOFF_SPACE_GB ?= 40
define check_space
	@free=$$(df -P -BG $(BUILD) | awk 'NR == 2 {sub("G", "", $$4); print $$4}'); \
	echo "build folder $(BUILD): $$free GB free, about $(1) GB needed"; \
	if [ -z "$$free" ] || [ "$$free" -lt $(1) ]; then echo "not enough free space in $(BUILD)"; exit 1; fi
endef

# every part runs, and ci fails if any failed. The bench reads only the rtl and the testbench, so it runs beside
# the layout on threads of its own, and its log follows the others.
ci:
	mkdir -p $(BUILD)
	$(call check_space,$(CI_SPACE_GB))
	status=0; \
	$(MAKE) bench > $(BUILD)/ci_bench.log 2>&1 & bench=$$!; \
	for part in flow routed early equiv checks xcheck scan-shift tests $(GRADE_CI); do $(MAKE) $$part || status=1; done; \
	wait $$bench || status=1; \
	cat $(BUILD)/ci_bench.log; \
	if [ $$status -ne 0 ]; then grep -H -m 3 -E '\[ERROR|No space left' $(BUILD)/*/*.log; fi; \
	exit $$status

# every level from its sources to GDS, the late change and the 1.2 GHz grade included, the full sign-off of
# each, then the project's own checks of the three designs; every part runs, so that one pass shows every miss
SIGNOFF_LEVELS := qm_slice qm_top qm_slice_eco qm_top_eco qm_slice_1g2 qm_top_1g2

# The sign-off runs go in groups, sharing SIGNOFF_CORES: the slices first, since the top's levels check needs a
# passing run of the slice on the same GDS, which a top run beside it did not see, then the tops two at a time,
# since a top's run holds some 13 GB. The own checks come after them, since the targets check reads the top's
# bench figures from its sign-off report.
SIGNOFF_CORES ?= 14
SIGNOFF_GROUPS := "qm_slice qm_slice_eco qm_slice_1g2" "qm_top qm_top_eco" "qm_top_1g2"

# release bars: the design's own bench alone counts, and no item may stand open
SIGNOFF_RELEASE ?= --release

signoff-space:
	mkdir -p $(BUILD)
	$(call check_space,$(SIGNOFF_SPACE_GB))

signoff: signoff-space flow
	status=0; \
	$(MAKE) eco-function eco-layout eco-equiv eco-top || status=1; \
	$(MAKE) grade-flow || status=1; \
	mkdir -p $(BUILD)/signoff; \
	for group in $(SIGNOFF_GROUPS); do \
	  runs=""; \
	  jobs=$$(( $(SIGNOFF_CORES) / $$(echo $$group | wc -w) )); \
	  for level in $$group; do \
	    $(SIGNOFF) signoff/$$level.toml $(SIGNOFF_RELEASE) -j $$jobs > $(BUILD)/signoff/$$level.log 2>&1 & runs="$$runs $$!"; \
	  done; \
	  for run in $$runs; do wait $$run || status=1; done; \
	done; \
	for level in $(SIGNOFF_LEVELS); do cat $(BUILD)/signoff/$$level.log; done; \
	for part in own-checks scan-shift xcheck eco-xcheck eco-flat-timing eco-budgets $(GRADE_CHECKS); do $(MAKE) $$part || status=1; done; \
	exit $$status

# SHA-256 sums of the final DEF and GDS of the six levels, so that a rebuild on another machine can be compared
# with a release run without its build folder: release-sums writes them, release-sums-check compares the build
# folder with RELEASE_SUMS (lines starting with '#' are comments to sha256sum)
RELEASE_SUMS ?= runs/release-1.2.sha256
release-sums:
	{ echo "# generated by make release-sums: sha256sum of the final DEF and GDS of the six levels"; \
	  sha256sum $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.gds); \
	} > $(BUILD)/release.sha256
	cat $(BUILD)/release.sha256

release-sums-check:
	sha256sum -c $(RELEASE_SUMS)

-include flow/top/top.mk
include checks/checks.mk

# the late change, applied to copies of the frozen design
-include eco/function.mk
-include eco/layout.mk
-include eco/top.mk

# views for chip integration, frozen and after the late change
-include flow/handoff.mk

# the top's routed netlist against its rtl, with the slices compared at their pins
$(TOP)/equiv/report.json: $(TOP)/final.odb $(EQUIV_SCRIPT)
	EQUIV_CLOCKS="core_clk cfg_clk" EQUIV_BLACKBOX=qm_slice EQUIV_WALL=600 THREADS=$(SIDE_THREADS) \
	$(EQUIV_SCRIPT) qm_top $(TOP)/final.v $(TOP)/stages $(TOP)/equiv $(TOP_SYNTH_FILES)

equiv:
	status=0; for level in $(SLICE) $(TOP); do $(MAKE) $$level/equiv/report.json || status=1; done; exit $$status

# the 1.2 GHz grade: the function after the late change, built afresh at 833 ps in the released outline and
# pins. Every stage, view and check of the flow runs again with these settings, in folders of its own.
GRADE_SLICE := $(BUILD)/qm_slice_1g2
GRADE_TOP := $(BUILD)/qm_top_1g2
GRADE_SETTINGS = SLICE_LEVEL=qm_slice_1g2 TOP_LEVEL=qm_top_1g2 SLICE=$(GRADE_SLICE) TOP=$(GRADE_TOP) CHECKS_OUT=$(BUILD)/checks_1g2 \
  SLICE_SDC=constraints/qm_slice_1g2_func.sdc TOP_SDC=constraints/qm_top_1g2_func.sdc \
  SLICE_SYNTH_FILES=$(ECO)/files.f TOP_SYNTH_FILES=$(ECO)/files.f \
  TOP_PORT_REACH="enq_ 82 occ_ 82 deq_req_ 128 deq_rsp_ 105 s_axi_ 302" \
  TARGET_BENCH=$(BUILD)/signoff/qm_top_1g2/report.json PORT_REFERENCE=tree TOP_CLOCK_SKEW=20 TOP_GATE_SKEW=data TOP_CROSSING_LAYERS=M6-M7 TOP_SETUP_ECO="10 50" \
  HANDOFF=$(BUILD)/handoff_1g2 HANDOFF_VARIANTS=grade HANDOFF_GRADE=

grade-%: $(ECO)/rtl.stamp FORCE
	$(MAKE) $(GRADE_SETTINGS) $*

# lock and design checks of the grade's configurations
grade-design: $(ECO)/rtl.stamp $(ECO)/tb.stamp
	status=0; for level in qm_slice_1g2 qm_top_1g2; do \
	  $(SIGNOFF) signoff/$$level.toml --only lock,design -j $(SIDE_THREADS) --out $(BUILD)/signoff/$$level.design || status=1; \
	done; exit $$status

# The grade in ci: its configurations' lock and design checks. Its flow with the checks of the routed levels
# (grade-flow grade-routed grade-early grade-equiv grade-checks) takes some 20 minutes more, which would carry
# ci well past its 30, so make signoff runs it.
GRADE_CI := grade-design

# the grade's own checks in make signoff: flat timing, budgets and targets, scan shift, equivalence, the
# floorplan and scan check with the pins against the released layout, the routed levels' check and the early
# sign-off of its placed levels; the four-state check is eco-xcheck's
GRADE_CHECKS := grade-own-checks grade-scan-shift grade-equiv grade-checks grade-routed grade-early
