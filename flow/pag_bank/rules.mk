# Bank partition targets

BANK_DIR ?= build/pag_bank
BANK_RTL ?= rtl/pag_pkg.sv rtl/pag_clock_gate.sv rtl/pag_ram_128x64.sv rtl/pag_ram_64x256.sv \
  $(sort $(wildcard rtl/pag_bank*.sv))
BANK_SDC ?= constraints/pag_bank_func.sdc

# Fill the database of the repair, the Vt swap on extracted wires and two
# rounds of the local patch, each on the extraction of the route before it
FILL_FROM_pag_bank := patched2

$(eval $(call level_flow,pag_bank,$(BANK_DIR),$(BANK_RTL),$(BANK_SDC)))
$(eval $(call back_flow,pag_bank,$(BANK_DIR),$(BANK_SDC),constraints/pag_bank_budgets.csv))

.PHONY: synth-bank floorplan-bank pdn-bank scan-bank global-place-bank place-bank
.PHONY: report-bank image-bank views-bank ci-bank

synth-bank: $(BANK_DIR)/synth.v
floorplan-bank: $(BANK_DIR)/floorplan.odb
pdn-bank: $(BANK_DIR)/pdn.odb
scan-bank: $(BANK_DIR)/scan.odb
global-place-bank: $(BANK_DIR)/global_place.odb
place-bank: $(BANK_DIR)/placed.odb
report-bank: $(BANK_DIR)/reports/summary.txt
image-bank: $(BANK_DIR)/placed.png
views-bank: $(BANK_DIR)/views/pag_bank.lef $(BANK_DIR)/views/pag_bank_ss.lib $(BANK_DIR)/views/pag_bank_ff.lib

# Check the globally placed bank; the checks run every time
ci-bank: $(BANK_DIR)/global_place.odb
	$(call run_stage,pag_bank,$(BANK_DIR),ci_check,$(call openroad,pag_bank,$(BANK_DIR),ci_check,$(BANK_SDC),STAGE=global_place))


.PHONY: stitch-bank cts-bank clock-report-bank clock-report-final-bank hold-report-bank global-route-bank route-bank eco-bank swap-bank patch-bank fill-bank gds-bank
.PHONY: final-views-bank final-image-bank

stitch-bank: $(BANK_DIR)/scan_stitch.odb
cts-bank: $(BANK_DIR)/cts.odb
clock-report-bank: $(BANK_DIR)/reports/clock_ss.txt $(BANK_DIR)/reports/clock_ff.txt $(BANK_DIR)/reports/clock_tt.txt
clock-report-final-bank: $(BANK_DIR)/reports/clock_final_ss.txt $(BANK_DIR)/reports/clock_final_ff.txt $(BANK_DIR)/reports/clock_final_tt.txt
hold-report-bank: $(BANK_DIR)/reports/hold_buffers_cts.txt $(BANK_DIR)/reports/hold_buffers_final.txt
global-route-bank: $(BANK_DIR)/global_route.odb
route-bank: $(BANK_DIR)/routed.odb
eco-bank: $(BANK_DIR)/eco.odb
swap-bank: $(BANK_DIR)/swapped.odb
patch-bank: $(BANK_DIR)/patched2.odb
fill-bank: $(BANK_DIR)/final.odb
gds-bank: $(BANK_DIR)/final.gds

# Views of the routed bank, for the top: abstract, netlist and one timing
# model a corner, each from a session of its own
final-views-bank: $(addprefix $(BANK_DIR)/stamps/final_view_,lef netlist ss ff tt)

final-image-bank: $(BANK_DIR)/final.png
$(BANK_DIR)/final.png: $(BANK_DIR)/final.odb flow/lib/route_image.py
	$(PYTHON) flow/lib/route_image.py $(BANK_DIR)/final.def $@
