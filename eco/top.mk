# the top after the late change: the frozen routed top with the changed slice in every instance
ECO_TOP := $(BUILD)/qm_top_eco
ECO_TOP_LEFS = $(ECO_VIEWS)/qm_slice.lef
ECO_TOP_LIBS_SS = $(LIBS_SS) $(ECO_VIEWS)/qm_slice_ss.lib
ECO_TOP_LIBS_FF = $(LIBS_FF) $(ECO_VIEWS)/qm_slice_ff.lib
ECO_FLAT := $(ECO_TOP)/flat_timing

.PHONY: eco-top-start eco-top-check eco-top-gds eco-top-views eco-top eco-flat-timing eco-budgets

# runs on the changed top are pinned to four threads, so that they repeat exactly
$(ECO_TOP)/%: THREADS = 4
eco-flat-timing: THREADS = 4

# The slice kept its outline, pins and pin order, so the frozen routed top is the start as it stands. The top's
# rtl is unchanged and its synthesis keeps the slice as a black box, so its netlist is the frozen one.
$(ECO_TOP)/final.def: $(TOP)/final.def $(TOP)/final.v
	mkdir -p $(ECO_TOP)
	cp $(TOP)/final.odb $(TOP)/final.v $(TOP)/synth.v $(TOP)/final.drc.rpt $(TOP)/final.drc_final.rpt $(ECO_TOP)/
	cp $(TOP)/final.def $@

# timing with the changed slice's own views at SS and FF, as sign-off reads them, in each mode
$(ECO_TOP)/timing_%.txt: $(ECO_TOP)/final.def eco/top_timing.tcl $(ECO_VIEWS)/qm_slice_ss.lib \
  $(ECO_VIEWS)/qm_slice_ff.lib constraints/qm_top_%.sdc constraints/qm_top_interfaces.sdc
	IN=$(ECO_TOP)/final OUT=$(ECO_TOP)/timing_$* SDC=constraints/qm_top_$*.sdc \
	LIBS="$(ECO_TOP_LIBS_SS)" LIBS_FF="$(ECO_TOP_LIBS_FF)" MACRO_LEFS="$(ECO_TOP_LEFS)" \
	$(PNR_RUN) eco/top_timing.tcl > $(ECO_TOP)/timing_$*.log 2>&1

# the check stage: no top change is made, so it fails on negative slack, a router violation or an open net, and
# when the top's layout or netlist is no longer the frozen one
$(ECO_TOP)/check.txt: $(ECO_TOP)/timing_func.txt $(ECO_TOP)/timing_shift.txt checks/routed/routed.py signoff/pending
	set -o pipefail; for mode in func shift; do \
	  python3 checks/routed/routed.py --level qm_top_eco --report $(ECO_TOP)/timing_$$mode.txt \
	    --drc $(ECO_TOP)/final.drc.rpt $(ECO_TOP)/final.drc_final.rpt --def $(ECO_TOP)/final.def || exit 1; \
	done | tee $@.part
	cmp $(TOP)/final.def $(ECO_TOP)/final.def
	cmp $(TOP)/final.v $(ECO_TOP)/final.v
	echo "qm_top_eco: DEF and netlist equal the frozen top's" >> $@.part
	mv $@.part $@

# the changed slice's layout merged into every instance
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def flow/top/gds.py $(ECO_SLICE)/final.gds
	$(KLAYOUT_PYTHON) flow/top/gds.py --def $(ECO_TOP)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(abspath $(TECH_LEF) $(CELL_LEFS) $(ECO_TOP_LEFS)) --gds $(TOP_CELL_GDS) $(ECO_SLICE)/final.gds \
	  --allow-empty 'fakeregfile_' --out $@ > $(ECO_TOP)/gds.log 2>&1

# routed netlist and extracted wires, for flat timing with the changed slices
$(ECO_TOP)/views/qm_top_%.spef: $(ECO_TOP)/final.def flow/top/views.tcl
	mkdir -p $(ECO_TOP)/views
	IN=$(ECO_TOP)/final SPEF=$@ LIBS="$(ECO_TOP_LIBS_SS)" MACRO_LEFS="$(ECO_TOP_LEFS)" \
	$(PNR_RUN) flow/top/views.tcl > $(ECO_TOP)/views/$*.log 2>&1

$(ECO_TOP)/views/qm_top.v: $(ECO_TOP)/final.def
	mkdir -p $(ECO_TOP)/views
	cp $(ECO_TOP)/final.v $@

eco-top-start: $(ECO_TOP)/final.def
eco-top-check: $(ECO_TOP)/check.txt
eco-top-gds: $(ECO_TOP)/final.gds
eco-top-views: $(ECO_TOP)/views/qm_top.v $(ECO_TOP)/views/qm_top_ss.spef $(ECO_TOP)/views/qm_top_ff.spef
eco-top: eco-top-check eco-top-gds eco-top-views

# flat timing and the slice's port budgets across both changed levels
eco-flat-timing: eco-top-views $(ECO_VIEWS)/qm_slice.v
	mkdir -p $(ECO_FLAT)
	set -o pipefail; python3 checks/flat_timing/flat_timing.py $(FLAT_COMMON) --out $(ECO_FLAT) \
	  --top-netlist $(ECO_TOP)/views/qm_top.v --slice-netlist $(ECO_VIEWS)/qm_slice.v \
	  --top-spef-ss $(ECO_TOP)/views/qm_top_ss.spef --top-spef-ff $(ECO_TOP)/views/qm_top_ff.spef \
	  --slice-spef-ss $(ECO_VIEWS)/qm_slice_ss.spef --slice-spef-ff $(ECO_VIEWS)/qm_slice_ff.spef \
	  | tee $(ECO_FLAT)/flat_timing.txt

eco-budgets:
	set -o pipefail; python3 checks/flat_timing/budgets.py --sdc $(SLICE_SDC) --boundary $(ECO_FLAT)/boundary.txt \
	  | tee $(ECO_FLAT)/budgets.txt
