# Top-level targets

TOP_DIR ?= build/pag
TOP_RTL ?= rtl/pag_pkg.sv rtl/pag_clock_gate.sv \
  $(filter-out rtl/pag_pkg.sv rtl/pag_clock_gate.sv rtl/pag_bank%.sv rtl/pag_ram_128x64.sv rtl/pag_ram_64x256.sv, \
  $(sort $(wildcard rtl/*.sv)))
TOP_SDC ?= constraints/pag_func.sdc
TOP_THREADS ?= 12

# The banks' views are read as they stand: make views-bank first. They are
# hashed with the settings, so that new views restart the top. The first
# stages' stamps also hold TOP_THREADS, the thread count they run at.
TOP_SETTINGS = flow/pag/setup.tcl build/pag_bank/views/pag_bank.lef build/pag_bank/views/pag_bank_ss.lib

# The top runs the flow's stages, but its own power grid
top_openroad = env LEVEL=pag OUT_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) THREADS=$(TOP_THREADS) $2 $(OPENROAD) -no_init -exit $1

.PHONY: synth-top floorplan-top pdn-top scan-top global-place-top place-top report-top pin-order-top

synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.odb
pdn-top: $(TOP_DIR)/pdn.odb
scan-top: $(TOP_DIR)/scan.odb
global-place-top: $(TOP_DIR)/global_place.odb
place-top: $(TOP_DIR)/placed.odb
report-top: $(TOP_DIR)/reports/summary.txt

# Synthesis, with the banks as black boxes from their timing view
$(TOP_DIR)/stamps/synth: $(TOP_RTL) flow/pag/setup.tcl flow/lib/synth.tcl flow/lib/platform.tcl FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_SETTINGS) flow/lib/synth.tcl flow/lib/platform.tcl,$(TOP_RTL) top threads $(TOP_THREADS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/stamps/synth
	$(call run_stage,pag,$(TOP_DIR),synth,env LEVEL=pag OUT_DIR=$(TOP_DIR) RTL_FILES='$(TOP_RTL)' $(YOSYS) -c flow/lib/synth.tcl)
	set -o pipefail; $(PYTHON) scripts/count_cells.py $(TOP_DIR)/synth.v | tee $(TOP_DIR)/reports/synth_cells.txt

# Floorplan: banks, delay-line macros and pins
$(TOP_DIR)/stamps/floorplan: $(TOP_DIR)/synth.v $(TOP_SDC) flow/pag/setup.tcl FORCE
	$(call stamp,$@,$(TOP_DIR)/synth.v $(TOP_SDC) $(SESSION) $(TOP_SETTINGS) flow/lib/floorplan.tcl flow/lib/floorplan_procs.tcl flow/pag/floorplan.tcl flow/pag/pin_order.csv,top threads $(TOP_THREADS))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(call run_stage,pag,$(TOP_DIR),floorplan,$(call top_openroad,flow/lib/floorplan.tcl))

# Power grid of the top's own
$(TOP_DIR)/stamps/pdn: $(TOP_DIR)/floorplan.odb FORCE
	$(call stamp,$@,$(TOP_DIR)/floorplan.odb $(SESSION) $(TOP_SETTINGS) flow/pag/pdn.tcl,top threads $(TOP_THREADS))

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/stamps/pdn
	$(call run_stage,pag,$(TOP_DIR),pdn,$(call top_openroad,flow/pag/pdn.tcl))

# Scan flops, global and detailed placement
$(TOP_DIR)/stamps/scan: $(TOP_DIR)/pdn.odb FORCE
	$(call stamp,$@,$(TOP_DIR)/pdn.odb $(SESSION) $(TOP_SETTINGS) flow/lib/scan.tcl,top threads $(TOP_THREADS))

$(TOP_DIR)/scan.odb: $(TOP_DIR)/stamps/scan
	$(call run_stage,pag,$(TOP_DIR),scan,$(call top_openroad,flow/lib/scan.tcl))

$(TOP_DIR)/stamps/global_place: $(TOP_DIR)/scan.odb $(TOP_SDC) FORCE
	$(call stamp,$@,$(TOP_DIR)/scan.odb $(TOP_SDC) $(SESSION) $(TOP_SETTINGS) flow/lib/global_place.tcl,top threads $(TOP_THREADS))

$(TOP_DIR)/global_place.odb: $(TOP_DIR)/stamps/global_place
	$(call run_stage,pag,$(TOP_DIR),global_place,$(call top_openroad,flow/lib/global_place.tcl))

$(TOP_DIR)/stamps/place: $(TOP_DIR)/global_place.odb $(TOP_SDC) FORCE
	$(call stamp,$@,$(TOP_DIR)/global_place.odb $(TOP_SDC) $(SESSION) $(TOP_SETTINGS) flow/lib/place.tcl,top threads $(TOP_THREADS))

$(TOP_DIR)/placed.odb: $(TOP_DIR)/stamps/place
	$(call run_stage,pag,$(TOP_DIR),place,$(call top_openroad,flow/lib/place.tcl))

# Timing at SS with estimated parasitics, and the floorplan targets
$(TOP_DIR)/stamps/report: $(TOP_DIR)/placed.odb $(TOP_SDC) FORCE
	$(call stamp,$@,$(TOP_DIR)/placed.odb $(TOP_SDC) $(SESSION) $(TOP_SETTINGS) flow/lib/report.tcl scripts/count_cells.py scripts/check_floorplan.tcl,$(MAX_SLVT_PCT) top threads $(TOP_THREADS))

$(TOP_DIR)/reports/summary.txt: $(TOP_DIR)/stamps/report
	$(call run_stage,pag,$(TOP_DIR),report,$(call top_openroad,flow/lib/report.tcl,STAGE=placed))
	set -o pipefail; $(PYTHON) scripts/count_cells.py --max-slvt $(MAX_SLVT_PCT) $(TOP_DIR)/synth.v $(TOP_DIR)/placed.v | tee $(TOP_DIR)/reports/cells.txt
	set -o pipefail; LEVEL=pag DESIGN=$(TOP_DIR)/placed.odb $(OPENROAD) -no_init -exit -threads $(TOP_THREADS) scripts/check_floorplan.tcl \
	  | tee $(TOP_DIR)/reports/floorplan_check.txt

# Pin order of the block, from the port list of the RTL
pin-order-top:
	$(PYTHON) scripts/pin_order.py rtl/pag.sv flow/pag/pin_order.csv

# Back end on the routed banks: their final views and clock insertion, and
# their GDS for the stream
TOP_BANK_FINAL = build/pag_bank/views/pag_bank_ss.insertion \
  build/pag_bank/views/pag_bank_ff.lib build/pag_bank/views/pag_bank_tt.lib
GDS_INPUTS_pag = build/pag_bank/final.gds
# The ECO balances the banks' clock on the routed wires, measured as the
# own clock check measures it, on the routed bank as well
ECO_INPUTS_pag = flow/pag/eco.tcl scripts/check_targets.tcl build/pag_bank/final.odb \
  build/pag_bank/final_ss.spef build/pag_bank/final_ff.spef
# Fill the database of the repair and Vt swap on extracted wires, as in
# the banks, after a local patch of the nets that the repair's full route
# left over a limit
FILL_FROM_pag := patched
# The top's settings of the patch stage
PATCH_INPUTS_pag = flow/pag/patch.tcl

$(eval $(call back_flow,pag,$(TOP_DIR),$(TOP_SDC),$(TOP_SETTINGS) $(TOP_BANK_FINAL) constraints/pag_bank_budgets.csv))

.PHONY: stitch-top cts-top clock-report-top clock-report-final-top hold-report-top global-route-top route-top eco-top swap-top patch-top fill-top gds-top final-views-top

stitch-top: $(TOP_DIR)/scan_stitch.odb
cts-top: $(TOP_DIR)/cts.odb
clock-report-top: $(TOP_DIR)/reports/clock_ss.txt $(TOP_DIR)/reports/clock_ff.txt $(TOP_DIR)/reports/clock_tt.txt
clock-report-final-top: $(TOP_DIR)/reports/clock_final_ss.txt $(TOP_DIR)/reports/clock_final_ff.txt $(TOP_DIR)/reports/clock_final_tt.txt
hold-report-top: $(TOP_DIR)/reports/hold_buffers_cts.txt $(TOP_DIR)/reports/hold_buffers_final.txt
global-route-top: $(TOP_DIR)/global_route.odb
route-top: $(TOP_DIR)/routed.odb
eco-top: $(TOP_DIR)/eco.odb
swap-top: $(TOP_DIR)/swapped.odb
patch-top: $(TOP_DIR)/patched.odb
fill-top: $(TOP_DIR)/final.odb
gds-top: $(TOP_DIR)/final.gds
final-views-top: $(addprefix $(TOP_DIR)/stamps/final_view_,lef netlist ss ff tt)
