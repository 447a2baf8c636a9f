# Full build to GDS, sign-off at each level, own checks and hand-off views

SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 8
HANDOFF_DIR ?= build/handoff

.PHONY: signoff signoff-bank signoff-top build-bank build-top handoff check-handoff

# Build the bank to GDS with its views, then the top on them
build-bank: $(BANK_DIR)/final.gds final-views-bank clock-report-bank clock-report-final-bank hold-report-bank
build-top: build-bank
	+$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(TOP_DIR)/final.gds final-views-top clock-report-top clock-report-final-top hold-report-top

# Run sign-off on each level into a folder of its own, keeping its record
signoff-bank: build-bank
	signoff run signoff/pag_bank.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/pag_bank --record

signoff-top: build-top
	signoff run signoff/pag.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/pag --record

# Every level and every own check, each run even when an earlier one fails,
# then one verdict. The bank's sign-off runs beside the top's build, and the
# own checks beside the top's sign-off: each pair fits in memory (a top's
# detailed route peaks at about 29 GB).
signoff:
	+@failed=""; \
	for phase in "build-bank" "signoff-bank build-top" "signoff-top signoff-own"; do \
	  if ! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j 2 -k $$phase; then failed="$$failed ($$phase)"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed in:$$failed"; exit 1; fi; \
	echo "make signoff: every level and check passed"

# Hand-off views of the block and the partition, one folder a level, with
# MANIFEST.txt. The recipe only copies the built levels' views and derives
# from them: the block's GDS with the partition merged in where the stream
# lacks it, each Liberty file's note on the figures that rest on the SRAM
# models (one OpenSTA session a level and corner), and the manifest. It
# runs no flow stage. HANDOFF_THREADS threads in each session.
HANDOFF_THREADS ?= 4

handoff: build-top
	$(PYTHON) scripts/handoff.py --top-dir $(TOP_DIR) --bank-dir $(BANK_DIR) --out $(HANDOFF_DIR) \
	  --threads $(HANDOFF_THREADS)

# Open each hand-off view once, as a user of the hand-off would, from the
# hand-off folder and the kit only
check-handoff:
	HANDOFF_THREADS=$(HANDOFF_THREADS) PYTHON=$(PYTHON) scripts/check_handoff.sh $(HANDOFF_DIR)
