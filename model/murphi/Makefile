BUILD ?= $(abspath ../../build/murphi)
THREADS ?= 4

# amended is the protocol of the interface specification; written is its first
# form, kept to show the counterexamples that led to the amendments.
PROTOCOL ?= amended

ifeq ($(PROTOCOL),written)
EPOCH_FIXES :=
TABLE_FIXES :=
else ifeq ($(PROTOCOL),amended)
EPOCH_FIXES := AMENDED=1 REFUSE_STALE_ARM=1
TABLE_FIXES := LOST_INTERLOCK=1
else
$(error PROTOCOL must be written or amended)
endif

OUT := $(BUILD)/$(PROTOCOL)
RUNS := epoch epoch_wide table_write

epoch_ARGS := epoch.m $(EPOCH_FIXES)
epoch_wide_ARGS := epoch.m $(EPOCH_FIXES) OTHERS=3 DEPTH=2 CHECK_LIVENESS=0
table_write_ARGS := table_write.m $(TABLE_FIXES)

.NOTPARALLEL:
.PHONY: check $(RUNS)

check:
	@failed=0; \
	$(foreach run,$(RUNS),./run.sh $(run) $(OUT) $(THREADS) $($(run)_ARGS) || failed=$$((failed + 1));) \
	echo "murphi: $$(( $(words $(RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

$(RUNS):
	@./run.sh $@ $(OUT) $(THREADS) $($@_ARGS)
