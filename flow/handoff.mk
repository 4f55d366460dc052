# views for chip integration of both levels, as frozen and after the late change, each in a folder of its own
HANDOFF := $(BUILD)/handoff
HANDOFF_VARIANTS := frozen eco
HANDOFF_CORNERS := ss tt ff
HANDOFF_SDC := $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(TOP_SDC_FILES)
handoff_libs_ss = $(LIBS_SS)
handoff_libs_tt = $(LIBS_TT)
handoff_libs_ff = $(LIBS_FF)

# where each variant's levels stand
frozen_slice := $(SLICE)
frozen_slice_views := $(SLICE)/views
frozen_top := $(TOP)
eco_slice := $(ECO_SLICE)
eco_slice_views := $(ECO_VIEWS)
eco_top := $(ECO_TOP)
grade_slice := $(SLICE)
grade_slice_views := $(SLICE)/views
grade_top := $(TOP)

# the 1.2 GHz grade hands off by the same rules under its own settings, in a folder of its own
HANDOFF_GRADE ?= grade-handoff

.PHONY: handoff
$(HANDOFF)/%: THREADS = 4

handoff_files = $(foreach level,qm_slice qm_top,$(HANDOFF)/$(1)/$(level).gds $(HANDOFF)/$(1)/$(level).lef \
  $(HANDOFF)/$(1)/$(level).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(level)_$(corner).lib \
  $(HANDOFF)/$(1)/$(level)_$(corner).spef)) $(addprefix $(HANDOFF)/$(1)/,$(notdir $(HANDOFF_SDC))) \
  $(HANDOFF)/$(1)/flat_timing/flat_timing.txt $(HANDOFF)/$(1)/budgets.txt

define handoff_variant
# the slice's views as its own flow wrote them
$(HANDOFF)/$(1)/qm_slice.gds: $($(1)_slice)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/qm_slice.lef $(HANDOFF)/$(1)/qm_slice.v: $(HANDOFF)/$(1)/%: $($(1)_slice_views)/%
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/qm_slice_%.lib: $($(1)_slice_views)/qm_slice_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/qm_slice_%.spef: $($(1)_slice_views)/qm_slice_%.lib
	mkdir -p $$(@D)
	cp $($(1)_slice_views)/qm_slice_$$*.spef $$@

# the top: layout, netlist, abstract, and the wires and timing model of each corner in a session of its own
$(HANDOFF)/$(1)/qm_top.gds: $($(1)_top)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/qm_top.v: $($(1)_top)/final.def
	mkdir -p $$(@D)
	cp $($(1)_top)/final.v $$@

$(HANDOFF)/$(1)/qm_top.lef: $($(1)_top)/final.def flow/top/top_abstract.tcl $($(1)_slice_views)/qm_slice.lef
	mkdir -p $$(@D)
	IN=$($(1)_top)/final VIEW=lef OUT=$$@ LIBS="$(LIBS_SS) $($(1)_slice_views)/qm_slice_ss.lib" \
	MACRO_LEFS=$($(1)_slice_views)/qm_slice.lef \
	$$(PNR_RUN) flow/top/top_abstract.tcl > $(HANDOFF)/$(1)/qm_top_lef.log 2>&1

$(HANDOFF)/$(1)/qm_top_%.spef: $($(1)_top)/final.def flow/top/views.tcl
	mkdir -p $$(@D)
	IN=$($(1)_top)/final SPEF=$$@ LIBS="$(LIBS_SS) $($(1)_slice_views)/qm_slice_ss.lib" \
	MACRO_LEFS=$($(1)_slice_views)/qm_slice.lef \
	$$(PNR_RUN) flow/top/views.tcl > $(HANDOFF)/$(1)/qm_top_$$*_spef.log 2>&1

$(HANDOFF)/$(1)/qm_top_%.lib: $(HANDOFF)/$(1)/qm_top_%.spef $($(1)_slice_views)/qm_slice_%.lib flow/top/top_abstract.tcl \
  $(TOP_SDC_FILES)
	IN=$($(1)_top)/final VIEW=$$* OUT=$$@ SDC=$(TOP_SDC) SPEF=$$< \
	LIBS="$$(handoff_libs_$$*) $($(1)_slice_views)/qm_slice_$$*.lib" MACRO_LEFS=$($(1)_slice_views)/qm_slice.lef \
	$$(PNR_RUN) flow/top/top_abstract.tcl > $(HANDOFF)/$(1)/qm_top_$$*.log 2>&1

# constraints of both modes at both levels
$(addprefix $(HANDOFF)/$(1)/,$(notdir $(HANDOFF_SDC))): $(HANDOFF)/$(1)/%: constraints/%
	mkdir -p $$(@D)
	cp $$< $$@

# flat timing and the slice's budgets from the handed-off netlists and wires. Each report is kept whatever its
# verdict, so that a miss is handed off with its paths; the handoff target fails unless every report passes.
$(HANDOFF)/$(1)/flat_timing/flat_timing.txt: $(HANDOFF)/$(1)/qm_top.v $(HANDOFF)/$(1)/qm_slice.v \
  $(foreach level,qm_top qm_slice,$(foreach corner,ss ff,$(HANDOFF)/$(1)/$(level)_$(corner).spef)) \
  checks/flat_timing/flat_timing.py checks/flat_timing/flat.tcl $(TOP_SDC_FILES)
	mkdir -p $$(@D)
	python3 checks/flat_timing/flat_timing.py $$(FLAT_COMMON) --out $$(@D) \
	  --top-netlist $(HANDOFF)/$(1)/qm_top.v --slice-netlist $(HANDOFF)/$(1)/qm_slice.v \
	  --top-spef-ss $(HANDOFF)/$(1)/qm_top_ss.spef --top-spef-ff $(HANDOFF)/$(1)/qm_top_ff.spef \
	  --slice-spef-ss $(HANDOFF)/$(1)/qm_slice_ss.spef --slice-spef-ff $(HANDOFF)/$(1)/qm_slice_ff.spef \
	  > $$@.part 2>&1 || true
	mv $$@.part $$@

$(HANDOFF)/$(1)/budgets.txt: $(HANDOFF)/$(1)/flat_timing/flat_timing.txt checks/flat_timing/budgets.py $(SLICE_SDC)
	python3 checks/flat_timing/budgets.py --sdc $(SLICE_SDC) --boundary $(HANDOFF)/$(1)/flat_timing/boundary.txt \
	  > $$@.part 2>&1 || true
	mv $$@.part $$@
endef

$(foreach variant,$(HANDOFF_VARIANTS),$(eval $(call handoff_variant,$(variant))))

handoff: $(foreach variant,$(HANDOFF_VARIANTS),$(call handoff_files,$(variant)))
	status=0; for report in $(foreach variant,$(HANDOFF_VARIANTS),$(HANDOFF)/$(variant)/flat_timing/flat_timing.txt \
	  $(HANDOFF)/$(variant)/budgets.txt); do \
	  echo "$$report: $$(tail -1 $$report)"; \
	  tail -1 $$report | grep -q -x -e "FLAT TIMING PASS" -e "BUDGETS PASS" || status=1; \
	done; \
	$(if $(HANDOFF_GRADE),$(MAKE) $(HANDOFF_GRADE) || status=1;) \
	exit $$status
