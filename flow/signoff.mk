# Full build to GDS, sign-off at each level, own checks and hand-off views

SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 8
HANDOFF_DIR ?= build/handoff

.PHONY: signoff signoff-bank signoff-top build-bank build-top handoff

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

# Hand-off views of the block and the partition
handoff: build-top
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/pag $(HANDOFF_DIR)/pag_bank
	cp $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_DIR)/final_ss.spef $(TOP_DIR)/final_ff.spef $(TOP_DIR)/final_tt.spef \
	  $(TOP_DIR)/views/pag.lef $(TOP_DIR)/views/pag_ss.lib $(TOP_DIR)/views/pag_ff.lib $(TOP_DIR)/views/pag_tt.lib \
	  constraints/pag_func.sdc constraints/pag_scan_shift.sdc flow/pag/pin_order.csv $(HANDOFF_DIR)/pag/
	cp $(BANK_DIR)/final.gds $(BANK_DIR)/final.v $(BANK_DIR)/final_ss.spef $(BANK_DIR)/final_ff.spef $(BANK_DIR)/final_tt.spef \
	  $(BANK_DIR)/views/pag_bank.lef $(BANK_DIR)/views/pag_bank_ss.lib $(BANK_DIR)/views/pag_bank_ff.lib \
	  $(BANK_DIR)/views/pag_bank_tt.lib constraints/pag_bank_func.sdc constraints/pag_bank_scan_shift.sdc \
	  constraints/pag_bank_budgets.csv $(HANDOFF_DIR)/pag_bank/
	@ls -l $(HANDOFF_DIR)/pag $(HANDOFF_DIR)/pag_bank
