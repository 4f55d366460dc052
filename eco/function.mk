# the late change: the merge compare also takes the color
# The frozen rtl/ and tb/ stay as they are, so the change is applied to copies under build/eco.
ECO := $(BUILD)/eco
ECO_RTL := $(ECO)/rtl
ECO_PATCH = patch -p1 -d $(ECO) --forward --force --fuzz=0 --no-backup-if-mismatch --reject-file=-

.PHONY: eco-function

# patched rtl and a file list that names it
$(ECO)/rtl.stamp: eco/rtl.patch $(shell find rtl -type f)
	rm -rf $(ECO_RTL) $@
	mkdir -p $(ECO)
	cp -r rtl $(ECO_RTL)
	$(ECO_PATCH) < eco/rtl.patch
	sed 's|^rtl/|$(ECO_RTL)/|' rtl/files.f > $(ECO)/files.f
	touch $@

eco-function: $(ECO)/rtl.stamp
