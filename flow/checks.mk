# Own checks beside sign-off

OWN_OUT ?= build/own_checks
OWN_THREADS ?= 4
OWN_TOP_NETLIST ?= build/pag/final.v
OWN_BANK_NETLIST ?= build/pag_bank/final.v
OWN_BANK_SPEF ?= build/pag_bank/final_{corner}.spef
OWN_TOP_SPEF ?= build/pag/final_{corner}.spef

OWN_CHECKS = reset-x-rtl reset-x-netlist scan-shift-bank scan-shift-top targets flat-timing

# Commands of the checks
own_reset-x-rtl = scripts/reset_x_sim.sh rtl $(OWN_OUT)/reset_x_rtl
own_reset-x-netlist = scripts/reset_x_sim.sh netlist build/pag/synth.v build/pag_bank/synth.v $(OWN_OUT)/reset_x_netlist
own_scan-shift-bank = OUT_DIR=$(OWN_OUT)/scan_shift_pag_bank scripts/scan_shift_sim.sh $(OWN_BANK_NETLIST) pag_bank
own_scan-shift-top = OUT_DIR=$(OWN_OUT)/scan_shift_pag scripts/scan_shift_sim.sh $(OWN_TOP_NETLIST) pag $(OWN_BANK_NETLIST)
own_targets = python3 scripts/check_targets.py --out $(OWN_OUT)/targets --threads $(OWN_THREADS) \
  --bank-netlist $(OWN_BANK_NETLIST) --top-netlist $(OWN_TOP_NETLIST) \
  --bank-spef '$(OWN_BANK_SPEF)' --top-spef '$(OWN_TOP_SPEF)'
own_flat = env OUT_DIR=$(OWN_OUT)/flat_timing_$1 LEVEL=$1 THREADS=$(OWN_THREADS) TOP_NETLIST=$(OWN_TOP_NETLIST) \
  BANK_NETLIST=$(OWN_BANK_NETLIST) TOP_SPEF='$(OWN_TOP_SPEF)' BANK_SPEF='$(OWN_BANK_SPEF)' \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl
own_flat-timing = $(call own_flat,pag)

.PHONY: signoff-own flat-timing-bank $(addprefix own-,$(OWN_CHECKS))

$(addprefix own-,$(OWN_CHECKS)): own-%:
	$(own_$*)

# Try the flat timing script on the bank alone
flat-timing-bank:
	$(call own_flat,pag_bank)

# Run every check in turn, keep each log, then list the verdicts
define own_step
echo "own: $1 started"; \
if ( set -o pipefail; $(own_$1) 2>&1 | tee $(OWN_OUT)/logs/$1.log ); then \
  echo "passed" > $(OWN_OUT)/status/$1; \
else \
  echo "FAILED" > $(OWN_OUT)/status/$1; \
fi;
endef

signoff-own:
	@rm -rf $(OWN_OUT)/logs $(OWN_OUT)/status
	@mkdir -p $(OWN_OUT)/logs $(OWN_OUT)/status
	@$(foreach check,$(OWN_CHECKS),$(call own_step,$(check))) \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  printf 'own: %-16s %-7s %s\n' $$check "$$(cat $(OWN_OUT)/status/$$check)" \
	    "$$(grep -E '^(RESET X|SCAN SHIFT|TARGETS|FLAT TIMING) (PASS|FAIL)' $(OWN_OUT)/logs/$$check.log | tail -n 1 | cut -c1-100)"; \
	  [ "$$(cat $(OWN_OUT)/status/$$check)" = passed ] || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"
