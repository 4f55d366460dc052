# the late change: the merge compare also takes the color
# The frozen rtl/ and tb/ stay as they are, so the change is applied to copies under build/eco.
ECO := $(BUILD)/eco
ECO_RTL := $(ECO)/rtl
ECO_TB := $(ECO)/tb
ECO_PATCH = patch -p1 -d $(ECO) --forward --force --fuzz=0 --no-backup-if-mismatch --reject-file=-
ECO_LEVELS := qm_slice_eco qm_top_eco

.PHONY: eco-function eco-bench eco-xcheck

# patched rtl and a file list that names it
$(ECO)/rtl.stamp: eco/rtl.patch $(shell find rtl -type f)
	rm -rf $(ECO_RTL) $@
	mkdir -p $(ECO)
	cp -r rtl $(ECO_RTL)
	$(ECO_PATCH) < eco/rtl.patch
	sed 's|^rtl/|$(ECO_RTL)/|' rtl/files.f > $(ECO)/files.f
	touch $@

# patched testbench
$(ECO)/tb.stamp: eco/tb.patch $(shell find tb -type f)
	rm -rf $(ECO_TB) $@
	mkdir -p $(ECO)
	cp -r tb $(ECO_TB)
	$(ECO_PATCH) < eco/tb.patch
	touch $@

eco-function: $(ECO)/rtl.stamp $(ECO)/tb.stamp

# sign-off's function checks of the changed design at both levels
eco-bench: eco-function
	status=0; for level in $(ECO_LEVELS); do \
	  $(SIGNOFF) signoff/$$level.toml --only lock,design,bench,mutants,coverage -j $(SIDE_THREADS) \
	    --out $(ECO)/signoff/$$level.bench || status=1; \
	done; exit $$status

# four-state reset check of the changed design at both levels
eco-xcheck: eco-function
	SIDE_THREADS=$(SIDE_THREADS) python3 checks/xcheck/xcheck.py qm_slice qm_top --out $(ECO)/xcheck \
	  --sources $$(grep -v '^#' $(ECO)/files.f) $(ECO_RTL)/macros/*.sv
