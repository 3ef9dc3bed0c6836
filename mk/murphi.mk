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

# The full size runs without mask applies. The mask run drops to one ring
# slot and sequence numbers modulo 2. The liveness proofs are slow, so the
# drain runs without the core reset and the mask apply with one apply, one
# ring slot and masks told apart only by their selection.
model-page:
	$(MURPHI_CHECK) $(PAGE_MODEL) page pass MASK_APPLIES=0
	$(MURPHI_CHECK) $(PAGE_MODEL) page-mask pass SEQUENCE_MODULUS=2 RING_SLOTS=1
	$(MURPHI_CHECK) $(PAGE_MODEL) page-drain pass MASK_APPLIES=0 CORE_RESETS=0 CHECK_DRAIN=1 SEQUENCE_MODULUS=2
	$(MURPHI_CHECK) $(PAGE_MODEL) page-apply pass CHECK_APPLY=1 APPLY_LIMIT=1 MASK_IDENTITIES=0 SEQUENCE_MODULUS=1 RING_SLOTS=1

# PLANTED FAULTS
# Every variant must fail with its own message, except the two margin runs
# and the small apply run that the acknowledge fault is set against.
# One thread, so that the first error found does not depend on scheduling.
model-murphi-selftest: MURPHI_CHECK := MURPHI_THREADS=1 $(MURPHI_CHECK)
model-murphi-selftest: NO_MASK := MASK_APPLIES=0
model-murphi-selftest: MASK_SMALL := SEQUENCE_MODULUS=2 RING_SLOTS=1
model-murphi-selftest:
	$(MURPHI_CHECK) $(LINK_MODEL) link-late-credit "skid buffer overflow" BREAK=1
	$(MURPHI_CHECK) $(LINK_MODEL) link-no-gap-flag "cycles lost without a gap mark" BREAK=2
	$(MURPHI_CHECK) $(LINK_MODEL) link-divider-in-reset 'liveness property "link retrains" violated' BREAK=3
	$(MURPHI_CHECK) $(LINK_MODEL) link-overrun-11 "skid buffer overflow" OVERRUN=11
	$(MURPHI_CHECK) $(LINK_MODEL) link-credit-at-8 pass BREAK=4
	$(MURPHI_CHECK) $(LINK_MODEL) link-overrun-10 pass OVERRUN=10
	$(MURPHI_CHECK) $(PAGE_MODEL) page-gap-any-half "third page half needed" BREAK=1 $(NO_MASK)
	$(MURPHI_CHECK) $(PAGE_MODEL) page-early-descriptor "page half written while queued or being flushed" BREAK=2 $(NO_MASK)
	$(MURPHI_CHECK) $(PAGE_MODEL) page-no-write-back-wait "coder state read before write-back" BREAK=3 $(NO_MASK)
	$(MURPHI_CHECK) $(PAGE_MODEL) page-skip-cut-page "deadlock" BREAK=4 $(NO_MASK)
	$(MURPHI_CHECK) $(PAGE_MODEL) page-unchecked-entry "flush reader read a page that is not queued" BREAK=5 $(NO_MASK)
	$(MURPHI_CHECK) $(PAGE_MODEL) page-urgent-fifo "urgent flush queue overflow" QUEUE_BY_BANK=0 NORMAL_QUEUE=4 $(NO_MASK)
	$(MURPHI_CHECK) $(PAGE_MODEL) page-normal-fifo "normal flush queue overflow" QUEUE_BY_BANK=0 NORMAL_QUEUE=4 URGENT_QUEUE=4 $(NO_MASK)
	$(MURPHI_CHECK) $(PAGE_MODEL) page-host-by-key "page of an older epoch" HOST_BY_NUMBER=0 $(NO_MASK)
	$(MURPHI_CHECK) $(PAGE_MODEL) page-mask-no-rewrite "page mask is not the mask of every cycle it covers" BREAK=6 $(MASK_SMALL)
	$(MURPHI_CHECK) $(PAGE_MODEL) page-mask-reset-clears-copy "apply busy clear while the core codes another selection" BREAK=7 $(MASK_SMALL)
	$(MURPHI_CHECK) $(PAGE_MODEL) page-mask-write-while-busy "staging copy written while the core can read it" BREAK=8 $(MASK_SMALL)
	$(MURPHI_CHECK) $(PAGE_MODEL) page-mask-pass-old-copy "page mask is not the mask of every cycle it covers" BREAK=9 $(MASK_SMALL)
	$(MURPHI_CHECK) $(PAGE_MODEL) page-apply-small pass CHECK_APPLY=1 APPLY_LIMIT=1 MASK_IDENTITIES=0 CHANGE_FRAMES=0 SEQUENCE_MODULUS=1 RING_SLOTS=1
	$(MURPHI_CHECK) $(PAGE_MODEL) page-mask-reset-keeps-acknowledge 'liveness property "apply busy clears" violated' BREAK=10 CHECK_APPLY=1 APPLY_LIMIT=1 MASK_IDENTITIES=0 CHANGE_FRAMES=0 SEQUENCE_MODULUS=1 RING_SLOTS=1
	$(MURPHI_CHECK) $(PAGE_MODEL) page-mask-apply-while-busy "selection samples never mix two steps" BREAK=11 $(MASK_SMALL)
	$(MURPHI_CHECK) $(PAGE_MODEL) page-mask-early-acknowledge "apply busy clear while the core codes another selection" BREAK=12 $(MASK_SMALL)
