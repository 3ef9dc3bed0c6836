MURPHI_DIR := model/murphi
MURPHI_CHECK := MURPHI_BUILD=$(BUILD)/murphi bash $(MURPHI_DIR)/check.sh
LINK_MODEL := $(MURPHI_DIR)/link.m
PAGE_MODEL := $(MURPHI_DIR)/page.m

.PHONY: model-murphi-syntax model-link model-page model-murphi-selftest

LINT_TARGETS += model-murphi-syntax
MODEL_TARGETS += model-link model-page model-murphi-selftest

# GENERATION ONLY
model-murphi-syntax:
	$(MURPHI_CHECK) $(LINK_MODEL) link-build build
	$(MURPHI_CHECK) $(PAGE_MODEL) page-build build

# FULL RUNS
model-link:
	$(MURPHI_CHECK) $(LINK_MODEL) link pass

# The drain liveness proof is slow, so it runs without the core reset and
# with sequence numbers modulo 2.
model-page:
	$(MURPHI_CHECK) $(PAGE_MODEL) page pass
	$(MURPHI_CHECK) $(PAGE_MODEL) page-drain pass CORE_RESETS=0 CHECK_DRAIN=1 SEQUENCE_MODULUS=2

# PLANTED FAULTS
# Every variant must fail with its own message, except the two margin runs.
# One thread, so that the first error found does not depend on scheduling.
model-murphi-selftest: MURPHI_CHECK := MURPHI_THREADS=1 $(MURPHI_CHECK)
model-murphi-selftest:
	$(MURPHI_CHECK) $(LINK_MODEL) link-late-credit "skid buffer overflow" BREAK=1
	$(MURPHI_CHECK) $(LINK_MODEL) link-no-gap-flag "cycles lost without a gap mark" BREAK=2
	$(MURPHI_CHECK) $(LINK_MODEL) link-divider-in-reset 'liveness property "link retrains" violated' BREAK=3
	$(MURPHI_CHECK) $(LINK_MODEL) link-overrun-11 "skid buffer overflow" OVERRUN=11
	$(MURPHI_CHECK) $(LINK_MODEL) link-credit-at-8 pass BREAK=4
	$(MURPHI_CHECK) $(LINK_MODEL) link-overrun-10 pass OVERRUN=10
	$(MURPHI_CHECK) $(PAGE_MODEL) page-gap-any-half "third page half needed" BREAK=1
	$(MURPHI_CHECK) $(PAGE_MODEL) page-early-descriptor "page half written while queued or being flushed" BREAK=2
	$(MURPHI_CHECK) $(PAGE_MODEL) page-no-write-back-wait "coder state read before write-back" BREAK=3
	$(MURPHI_CHECK) $(PAGE_MODEL) page-skip-cut-page "deadlock" BREAK=4
	$(MURPHI_CHECK) $(PAGE_MODEL) page-unchecked-entry "flush reader read a page that is not queued" BREAK=5
	$(MURPHI_CHECK) $(PAGE_MODEL) page-urgent-fifo "urgent flush queue overflow" QUEUE_BY_BANK=0 NORMAL_QUEUE=4
	$(MURPHI_CHECK) $(PAGE_MODEL) page-normal-fifo "normal flush queue overflow" QUEUE_BY_BANK=0 NORMAL_QUEUE=4 URGENT_QUEUE=4
	$(MURPHI_CHECK) $(PAGE_MODEL) page-host-by-key "page of an older epoch" HOST_BY_NUMBER=0
