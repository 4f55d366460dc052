# layout of the late change: the frozen routed slice edited by script, stage by stage, with no placement or
# routing of the whole design again
ECO_SLICE := $(BUILD)/qm_slice_eco
ECO_VIEWS := $(ECO_SLICE)/views

.PHONY: eco-synth eco-patch eco-route eco-repair eco-final eco-views eco-gds eco-report eco-loop eco-layout eco-equiv

# layout runs of the change are pinned to three threads, so that they repeat exactly
$(ECO_SLICE)/%: THREADS = 3

# the patched rtl through the slice's own synthesis, registers kept by name
$(ECO_SLICE)/synth.v: $(ECO)/rtl.stamp $(SYNTH_SCRIPT) $(SLICE_SDC) flow/common/platform.mk
	rm -rf $(ECO_SLICE)/stages
	mkdir -p $(ECO_SLICE)
	SYNTH_TOP=qm_slice SYNTH_FILES=$(ECO)/files.f SYNTH_SDC=$(SLICE_SDC) SYNTH_OUT=$@ \
	SYNTH_REPORT=$(ECO_SLICE)/synth.counts.txt SYNTH_STAGES=$(ECO_SLICE)/stages \
	$(SYNTH_RUN) > $(ECO_SLICE)/synth.log 2>&1

# The logic patch: the frozen routed netlist compared with the new one, the patched netlist proved against it.
# The patch search walks sets of net names, whose order follows Python's string hash, so the hash seed is fixed
# for the patch to repeat exactly; seed 2 gives the patch signed off in runs/occupancy.rst.
$(ECO_SLICE)/edits.tcl: $(ECO_SLICE)/synth.v $(SLICE)/final.odb eco/slice_eco.py
	PYTHONHASHSEED=2 python3 eco/slice_eco.py patch --frozen $(SLICE)/final.v --new $(ECO_SLICE)/synth.v --def $(SLICE)/final.def \
	  --liberty $(LIBS_SS) --compare "$(NETLIST_COMPARE)" --tcl $@ --summary $(ECO_SLICE)/edits.json \
	  > $(ECO_SLICE)/edits.log 2>&1

# the stages, each on the database of the one before
$(ECO_SLICE)/patch.odb: $(ECO_SLICE)/edits.tcl eco/patch.tcl eco/common.tcl
	IN=$(SLICE)/final OUT=$(ECO_SLICE)/patch SDC=$(SLICE_SDC) PATCH=$< \
	$(PNR_RUN) eco/patch.tcl > $(ECO_SLICE)/patch.log 2>&1

$(ECO_SLICE)/route.odb: $(ECO_SLICE)/patch.odb eco/route.tcl
	IN=$(ECO_SLICE)/patch OUT=$(ECO_SLICE)/route SDC=$(SLICE_SDC) \
	$(PNR_RUN) eco/route.tcl > $(ECO_SLICE)/route.log 2>&1

# repairs of the touched paths aim at the 60 ps that the merge loop keeps at SS
ECO_SETUP_MARGIN = 60

$(ECO_SLICE)/repair.odb: $(ECO_SLICE)/route.odb eco/repair.tcl eco/common.tcl
	IN=$(ECO_SLICE)/route OUT=$(ECO_SLICE)/repair SDC=$(SLICE_SDC) HOLD_MARGIN=$(HOLD_MARGIN) SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	CELLS=$(ECO_SLICE)/patch.cells NETS=$(ECO_SLICE)/patch.nets \
	$(PNR_RUN) eco/repair.tcl > $(ECO_SLICE)/repair.log 2>&1

$(ECO_SLICE)/final.odb: $(ECO_SLICE)/repair.odb eco/final.tcl
	IN=$(ECO_SLICE)/repair OUT=$(ECO_SLICE)/final SDC=$(SLICE_SDC) \
	$(PNR_RUN) eco/final.tcl > $(ECO_SLICE)/final.log 2>&1

$(foreach stage,patch route repair final,$(ECO_SLICE)/$(stage).odb): export LIBS_SLOW = $(LIBS_SS)
$(foreach stage,patch route repair final,$(ECO_SLICE)/$(stage).odb): export LIBS_FAST = $(LIBS_FF)

eco-synth: $(ECO_SLICE)/synth.v
eco-patch: $(ECO_SLICE)/patch.odb
eco-route: $(ECO_SLICE)/route.odb
eco-repair: $(ECO_SLICE)/repair.odb
eco-final: $(ECO_SLICE)/final.odb

# views for the top, one session a corner, as the frozen slice's
$(ECO_VIEWS)/qm_slice.lef: $(ECO_SLICE)/final.odb flow/slice/abstract.tcl
	mkdir -p $(ECO_VIEWS)
	IN=$(ECO_SLICE)/final VIEW=lef OUT=$@ \
	$(PNR_RUN) flow/slice/abstract.tcl > $(ECO_VIEWS)/lef.log 2>&1

$(ECO_VIEWS)/qm_slice_%.lib: $(ECO_SLICE)/final.odb flow/slice/abstract.tcl $(SLICE_SDC)
	mkdir -p $(ECO_VIEWS)
	IN=$(ECO_SLICE)/final VIEW=$* OUT=$@ SDC=$(SLICE_SDC) CLOCK_TREE_BUILT=1 SPEF=$(ECO_VIEWS)/qm_slice_$*.spef \
	$(PNR_RUN) flow/slice/abstract.tcl > $(ECO_VIEWS)/$*.log 2>&1

$(ECO_VIEWS)/qm_slice_tt.lib: export LIBS = $(LIBS_TT)
$(ECO_VIEWS)/qm_slice_ff.lib: export LIBS = $(LIBS_FF)

$(ECO_VIEWS)/qm_slice.v: $(ECO_SLICE)/final.odb
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_SLICE)/final.v $@
	cp $(SLICE_SDC) $(ECO_VIEWS)/qm_slice.sdc

eco-views: $(ECO_VIEWS)/qm_slice.lef $(foreach corner,ss tt ff,$(ECO_VIEWS)/qm_slice_$(corner).lib) $(ECO_VIEWS)/qm_slice.v

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.odb flow/slice/gds.py
	$(LAYOUT_PYTHON) flow/slice/gds.py --def $(ECO_SLICE)/final.def --top qm_slice \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --allow-empty 'fakeregfile_.*' --out $@ > $(ECO_SLICE)/gds.log 2>&1

eco-gds: $(ECO_SLICE)/final.gds

# cells added, removed, resized and moved and nets rerouted, against the frozen slice
$(ECO_SLICE)/report.txt: $(ECO_SLICE)/final.odb eco/slice_eco.py
	python3 eco/slice_eco.py report --before $(SLICE)/final.def --after $(ECO_SLICE)/final.def --out $@

eco-report: $(ECO_SLICE)/report.txt

# setup of the merge loop at SS and the free sites around its cells, frozen and after the change
$(ECO_SLICE)/loop_%.txt: eco/merge_loop.tcl eco/slice_eco.py
	mkdir -p $(ECO_SLICE)
	IN=$(if $(filter frozen,$*),$(SLICE)/final,$(ECO_SLICE)/$*) OUT=$(ECO_SLICE)/loop_$* SDC=$(SLICE_SDC) \
	$(PNR_RUN) eco/merge_loop.tcl > $(ECO_SLICE)/loop_$*.log 2>&1
	for margin in 1 2 3; do \
	  python3 eco/slice_eco.py sites --def $(if $(filter frozen,$*),$(SLICE)/final.def,$(ECO_SLICE)/$*.def) \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --cells $(ECO_SLICE)/loop_$*.cells --margin $$margin; \
	done >> $@

$(ECO_SLICE)/loop_frozen.txt: $(SLICE)/final.odb
$(ECO_SLICE)/loop_final.txt: $(ECO_SLICE)/final.odb
$(ECO_SLICE)/loop_%.txt: export LIBS_SLOW = $(LIBS_SS)
$(ECO_SLICE)/loop_%.txt: export LIBS_FAST = $(LIBS_FF)

eco-loop: $(ECO_SLICE)/loop_frozen.txt $(ECO_SLICE)/loop_final.txt

# the changed slice's netlist against the patched rtl
$(ECO_SLICE)/equiv/report.json: $(ECO_SLICE)/final.odb $(EQUIV_SCRIPT)
	THREADS=$(THREADS) $(EQUIV_SCRIPT) qm_slice $(ECO_SLICE)/final.v $(ECO_SLICE)/stages $(ECO_SLICE)/equiv $(ECO)/files.f

eco-equiv: $(ECO_SLICE)/equiv/report.json

eco-layout: eco-final eco-views eco-gds eco-report eco-loop
