# Continuous integration

CI_JOBS ?= 4
CI_PARALLEL ?= 4
CI_OUT ?= build/ci

# Draw mutants too; set to no while the bench does not pass on the RTL
CI_MUTANTS ?= yes
comma := ,
CI_CHECKS = lock,design,bench,coverage$(if $(filter yes,$(CI_MUTANTS)),$(comma)mutants)

# Databases that the early runs and the floorplan check read
CI_BANK_PLACED ?= build/pag_bank/global_place.odb
CI_TOP_SYNTH ?= build/pag/synth.v

CI_STEPS = function-pag function-bank cases unit-bank pin-order budgets cells-by-unit bank-place synth-top \
  early-bank early-top floorplan-bank floorplan-selftest

# Commands of the steps
ci_function-pag = signoff run signoff/pag.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(CI_OUT)/signoff/pag
ci_function-bank = signoff run signoff/pag_bank.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(CI_OUT)/signoff/pag_bank
ci_cases = python3 model/make_cases.py --check && python3 tests/test_model.py
ci_pin-order = python3 scripts/pin_order.py rtl/pag.sv $(CI_OUT)/pin_order.csv && cmp flow/pag/pin_order.csv $(CI_OUT)/pin_order.csv
ci_budgets = python3 scripts/budgets.py --check
ci_cells-by-unit = python3 tests/test_cells_by_unit.py
ci_bank-place = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) ci-bank stitch-bank && \
  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-bank build/pag_bank/views/pag_bank_tt.lib VIEW_FROM=scan_stitch
ci_synth-top = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth-top
ci_early-bank = signoff run signoff/pag_bank.toml --early $(CI_BANK_PLACED) -j $(CI_JOBS) --out $(CI_OUT)/signoff/pag_bank.early
ci_early-top = signoff run signoff/pag.toml --early $(CI_TOP_SYNTH) -j $(CI_JOBS) --out $(CI_OUT)/signoff/pag.early
ci_floorplan-bank = LEVEL=pag_bank DESIGN=$(CI_BANK_PLACED) LEGALIZE=1 openroad -exit -no_init -threads $(CI_JOBS) scripts/check_floorplan.tcl
ci_floorplan-selftest = scripts/check_floorplan_selftest.sh pag_bank $(CI_BANK_PLACED) $(CI_OUT)/floorplan_selftest

# Order the steps that read what another one builds. The top reads the
# bank's views at every corner, written from the stitched bank, since the
# top's SDC names paths into the banks' scan inputs, which a placed bank
# leaves without timing arcs.
ci-step-early-bank ci-step-floorplan-bank ci-step-floorplan-selftest ci-step-synth-top: ci-step-bank-place
ci-step-early-top: ci-step-synth-top

# Run the steps side by side, then list each one's result
.PHONY: ci
ci:
	@rm -rf $(CI_OUT)/status $(CI_OUT)/logs
	@mkdir -p $(CI_OUT)/status $(CI_OUT)/logs
	+@begin=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_PARALLEL) -f $(firstword $(MAKEFILE_LIST)) $(addprefix ci-step-,$(CI_STEPS)); \
	failed=""; \
	for step in $(CI_STEPS); do \
	  result=$$(cat $(CI_OUT)/status/$$step 2>/dev/null || echo "not run"); \
	  printf 'ci: %-20s %s\n' $$step "$$result"; \
	  case "$$result" in passed*) ;; *) failed="$$failed $$step";; esac; \
	done; \
	echo "ci: all steps in $$(( $$(date +%s) - begin )) s"; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: every step passed"

# Time one step, keep its log, and show the log's end if it failed. No file
# is ever made under these names, so make runs each step every time.
ci-step-%:
	+@start=$$(date +%s); echo "ci: $* started"; \
	if ( $(ci_$*) ) > $(CI_OUT)/logs/$*.log 2>&1; then result=passed; else result=FAILED; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result in $$seconds s" > $(CI_OUT)/status/$*; \
	echo "ci: $* $$result in $$seconds s"; \
	grep -E '^SIGNOFF|CHECK (PASSED|FAILED)|SELFTEST' $(CI_OUT)/logs/$*.log || true; \
	if [ $$result != passed ]; then tail -n 40 $(CI_OUT)/logs/$*.log; exit 1; fi

# Unit bench of the bank, at the package's number of ways
BANK_UNIT_SOURCES = rtl/pag_pkg.sv rtl/pag_clock_gate.sv rtl/pag_ram_128x64.sv rtl/pag_ram_64x256.sv \
  rtl/pag_bank_update.sv rtl/pag_bank_set.sv rtl/pag_bank_counters.sv rtl/pag_bank_exact.sv rtl/pag_bank.sv \
  macros/fakeregfile_128x64.sv macros/fakeram7_64x256.sv tests/pag_bank_tb.sv
ci_unit-bank = verilator --binary --timing --assert -j $(CI_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module pag_bank_tb -Mdir $(CI_OUT)/unit_bank -o sim $(BANK_UNIT_SOURCES) \
  -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  && $(CI_OUT)/unit_bank/sim | tail -n 5 | tee /dev/stderr | grep -q '^BENCH PASS'
