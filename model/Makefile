RUMUR ?= rumur
CC := gcc
CFLAGS := -O2 -mcx16
THREADS := 4
TIME_LIMIT := 300
OUT := ../build/model

MODELS := descriptor_messages slice_pipelines

# each fault is model:constant and must be caught
FAULTS := \
	descriptor_messages:FREE_DRAINED_AT_ONCE \
	descriptor_messages:READ_BEFORE_WRITE_LANDS \
	slice_pipelines:NO_NEXT_RETRY \
	slice_pipelines:LAST_POP_IGNORES_LINK \
	slice_pipelines:MERGE_BEATS_SEAL \
	slice_pipelines:READ_IN_SEAL_CYCLE \
	slice_pipelines:FREE_DRAINED_AT_ONCE

.PHONY: model model-faults clean FORCE

model: $(MODELS:%=$(OUT)/%.pass)

model-faults: $(foreach f,$(FAULTS),$(OUT)/$(subst :,-,$(f)).caught)

$(OUT):
	mkdir -p $@

$(OUT)/%.c: murphi/%.m | $(OUT)
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(OUT)/%.checker: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a time-out, a crash or any error fails the target
$(OUT)/%.pass: $(OUT)/%.checker FORCE
	timeout $(TIME_LIMIT) $< > $(OUT)/$*.log 2>&1 || { tail -n 60 $(OUT)/$*.log; exit 1; }
	grep -q 'No error found' $(OUT)/$*.log
	tail -n 3 $(OUT)/$*.log
	touch $@

# a fault variant has its constant set to true and must end in an error
$(OUT)/%.caught: FORCE | $(OUT)
	sed 's/^\(  $(lastword $(subst -, ,$*)): \)false;/\1true;/' murphi/$(firstword $(subst -, ,$*)).m > $(OUT)/$*.m
	grep -q '^  $(lastword $(subst -, ,$*)): true;' $(OUT)/$*.m
	$(RUMUR) --threads $(THREADS) --output $(OUT)/$*.c $(OUT)/$*.m
	$(CC) $(CFLAGS) -o $(OUT)/$*.checker $(OUT)/$*.c -lpthread
	! timeout $(TIME_LIMIT) $(OUT)/$*.checker > $(OUT)/$*.log 2>&1
	grep -q 'error(s) found' $(OUT)/$*.log
	grep -A 2 'error trace for' $(OUT)/$*.log
	touch $@

FORCE:

clean:
	rm -rf $(OUT)
