CHECKS_OUT := $(BUILD)/checks
FLAT_OUT := $(CHECKS_OUT)/flat_timing
ESTIMATE_OUT := $(CHECKS_OUT)/flat_estimate
FLAT_SLICES := $(foreach index,0 1 2 3 4 5 6 7,u_slice_$(index))

# routed netlists and extracted parasitics of each level
FLAT_SLICE_NETLIST ?= $(SLICE)/views/qm_slice.v
FLAT_SLICE_SPEF_SS ?= $(SLICE)/views/qm_slice_ss.spef
FLAT_SLICE_SPEF_FF ?= $(SLICE)/views/qm_slice_ff.spef
FLAT_TOP_NETLIST ?= $(TOP)/views/qm_top.v
FLAT_TOP_SPEF_SS ?= $(TOP)/views/qm_top_ss.spef
FLAT_TOP_SPEF_FF ?= $(TOP)/views/qm_top_ff.spef

# latest database and layout of each level, for the estimate and the targets
STAGES := place cts route final
FLAT_SLICE_DB ?= $(lastword $(wildcard $(foreach stage,$(STAGES),$(SLICE)/$(stage).odb)))
FLAT_TOP_DB ?= $(lastword $(wildcard $(foreach stage,$(STAGES),$(TOP)/$(stage).odb)))
FLAT_ESTIMATE_CLOCKS = $(if $(filter place.odb,$(notdir $(FLAT_TOP_DB))),ideal,propagated)
TARGET_SLICE_DEF ?= $(lastword $(wildcard $(foreach stage,$(STAGES),$(SLICE)/$(stage).def)))
TARGET_OUTLINE_DEF ?= $(SLICE)/cts.def
TARGET_TOP_DEF ?= $(lastword $(wildcard $(foreach stage,$(STAGES),$(TOP)/$(stage).def)))
TARGET_CLOCKS ?= $(FLAT_OUT)/boundary.txt
TARGET_BENCH ?= $(BUILD)/signoff/qm_top/report.json

# the slice's constraints give the register files their own derate, which the top's lack
FLAT_SLICE_SDC ?= $(SLICE_SDC)
FLAT_SLICE_SHIFT_SDC ?= $(SLICE_SHIFT_SDC)

FLAT_COMMON = --pnr "$(PNR_RUN)" --libs-ss "$(LIBS_SS)" --libs-ff "$(LIBS_FF)" --slices $(FLAT_SLICES) \
  --sdc-func $(TOP_SDC) --sdc-shift $(TOP_SHIFT_SDC) --slice-sdc-func $(FLAT_SLICE_SDC) --slice-sdc-shift $(FLAT_SLICE_SHIFT_SDC)

.PHONY: flat-timing flat-timing-estimate budgets budgets-estimate targets own-checks

flat-timing flat-timing-estimate: THREADS = $(SIDE_THREADS)

flat-timing:
	python3 checks/flat_timing/flat_timing.py $(FLAT_COMMON) --out $(FLAT_OUT) \
	  --top-netlist $(FLAT_TOP_NETLIST) --slice-netlist $(FLAT_SLICE_NETLIST) \
	  --top-spef-ss $(FLAT_TOP_SPEF_SS) --top-spef-ff $(FLAT_TOP_SPEF_FF) \
	  --slice-spef-ss $(FLAT_SLICE_SPEF_SS) --slice-spef-ff $(FLAT_SLICE_SPEF_FF)

# placement parasitics of the latest databases: a preview that never passes
flat-timing-estimate:
	test -n "$(FLAT_SLICE_DB)" && test -n "$(FLAT_TOP_DB)"
	mkdir -p $(ESTIMATE_OUT)
	IN=$(FLAT_SLICE_DB) OUT=$(ESTIMATE_OUT)/qm_slice \
	$(PNR_RUN) checks/flat_timing/estimate.tcl > $(ESTIMATE_OUT)/qm_slice.log 2>&1
	IN=$(FLAT_TOP_DB) OUT=$(ESTIMATE_OUT)/qm_top LIBS="$(TOP_LIBS_SS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	$(PNR_RUN) checks/flat_timing/estimate.tcl > $(ESTIMATE_OUT)/qm_top.log 2>&1
	python3 checks/flat_timing/flat_timing.py $(FLAT_COMMON) --out $(ESTIMATE_OUT) \
	  --top-netlist $(ESTIMATE_OUT)/qm_top.v --slice-netlist $(ESTIMATE_OUT)/qm_slice.v \
	  --top-spef-ss $(ESTIMATE_OUT)/qm_top.spef --top-spef-ff $(ESTIMATE_OUT)/qm_top.spef \
	  --slice-spef-ss $(ESTIMATE_OUT)/qm_slice.spef --slice-spef-ff $(ESTIMATE_OUT)/qm_slice.spef \
	  --clocks $(FLAT_ESTIMATE_CLOCKS) \
	  --estimate "placement parasitics of $(FLAT_SLICE_DB) and $(FLAT_TOP_DB), $(FLAT_ESTIMATE_CLOCKS) clocks, not extracted"

budgets:
	python3 checks/flat_timing/budgets.py --sdc $(SLICE_SDC) --boundary $(FLAT_OUT)/boundary.txt

budgets-estimate:
	python3 checks/flat_timing/budgets.py --sdc $(SLICE_SDC) --boundary $(ESTIMATE_OUT)/boundary.txt \
	  --estimate "flat times from placement parasitics of $(FLAT_SLICE_DB) and $(FLAT_TOP_DB)"

targets:
	python3 checks/targets/targets.py --slice-def $(TARGET_SLICE_DEF) --outline-def $(TARGET_OUTLINE_DEF) --top-def $(TARGET_TOP_DEF) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_VIEWS)/qm_slice.lef \
	  --clocks $(TARGET_CLOCKS) --bench $(TARGET_BENCH)

# every part runs, so that one report shows all misses
own-checks:
	status=0; for part in flat-timing budgets targets; do $(MAKE) $$part || status=1; done; exit $$status
