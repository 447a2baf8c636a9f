# Polybasite-PAG implementation flow

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE ci help

THREADS ?= 12
YOSYS ?= yosys
OPENROAD ?= openroad
TIME ?= /usr/bin/time
PYTHON ?= $(or $(PYTHON_EXE),python3)
MAX_SLVT_PCT ?= 35

# Yosys's abc wants a terminal type and a short temporary path
export TERM ?= xterm
export TMPDIR := /tmp

help:
	@echo "Targets: synth-bank floorplan-bank pdn-bank scan-bank global-place-bank place-bank"
	@echo "         report-bank image-bank views-bank ci-bank ci"
	@echo "         stitch-bank cts-bank clock-report-bank global-route-bank route-bank fill-bank"
	@echo "         gds-bank final-views-bank final-image-bank"

# Write a hash of the inputs. The file changes only when they do, so a stage
# reruns on changed content, never on a newer date alone. The thread count
# counts as an input, since a stage's result repeats only at a fixed count.
# $(call stamp,file,inputs,settings)
define stamp
@mkdir -p $(dir $1)
@{ sha256sum $2; echo '$3'; echo 'threads $(THREADS)'; } > $1.new
@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "$(notdir $1): inputs changed"; fi
endef

# Run one stage into its log and note how long it took and its peak
# resident memory
# $(call run_stage,level,folder,stage,command)
define run_stage
@mkdir -p $2/logs $2/reports
@echo "$1: $3 started"
@start=$$(date +%s); \
if ! $(TIME) -f '%M' -o $2/logs/$3.peak_kb $4 > $2/logs/$3.log 2>&1; then \
  grep -v STA-1212 $2/logs/$3.log | tail -n 25; \
  echo "$1: $3 failed, see $2/logs/$3.log"; exit 1; \
fi; \
seconds=$$(( $$(date +%s) - start )); \
peak=$$(( $$(tail -n 1 $2/logs/$3.peak_kb) / 1024 )); \
echo "$$(date -u +%FT%TZ) $3 $$seconds s $$peak MB" >> $2/logs/times.txt; \
echo "$1: $3 took $$seconds s, peak $$peak MB"
endef

# OpenROAD session for one stage of one level
# $(call openroad,level,folder,script,sdc,extra environment)
openroad = env LEVEL=$1 OUT_DIR=$2 SDC_FILE=$4 THREADS=$(THREADS) $5 $(OPENROAD) -no_init -exit flow/lib/$3.tcl

# Every stage's session reads these; the SDCs source the sign-off tool's
# procedures for their port delays
SESSION := flow/lib/platform.tcl flow/lib/stage.tcl /opt/signoff/sdc.tcl

# The database that a level's early views are written from: the placed
# one, or the stitched one (CI), whose scan ports have timing arcs
VIEW_FROM ?= placed
BACKEND := $(SESSION) flow/lib/backend.tcl

# Stages of one level, each restarting when its inputs change
# $(call level_flow,level,folder,rtl files,sdc)
define level_flow
$(2)/stamps/synth: $(3) flow/lib/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl FORCE
	$$(call stamp,$$@,$(3) flow/lib/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl,$(3))

$(2)/synth.v: $(2)/stamps/synth
	$$(call run_stage,$(1),$(2),synth,env LEVEL=$(1) OUT_DIR=$(2) RTL_FILES='$(3)' $(YOSYS) -c flow/lib/synth.tcl)
	set -o pipefail; $(PYTHON) scripts/count_cells.py $(2)/synth.v | tee $(2)/reports/synth_cells.txt

$(2)/stamps/floorplan: $(2)/synth.v $(4) FORCE
	$$(call stamp,$$@,$(2)/synth.v $(4) $(SESSION) flow/$(1)/setup.tcl flow/lib/floorplan.tcl flow/lib/floorplan_procs.tcl flow/$(1)/floorplan.tcl)

$(2)/floorplan.odb: $(2)/stamps/floorplan
	$$(call run_stage,$(1),$(2),floorplan,$$(call openroad,$(1),$(2),floorplan,$(4)))

$(2)/stamps/pdn: $(2)/floorplan.odb FORCE
	$$(call stamp,$$@,$(2)/floorplan.odb $(SESSION) flow/$(1)/setup.tcl flow/lib/pdn.tcl)

$(2)/pdn.odb: $(2)/stamps/pdn
	$$(call run_stage,$(1),$(2),pdn,$$(call openroad,$(1),$(2),pdn,$(4)))

$(2)/stamps/scan: $(2)/pdn.odb FORCE
	$$(call stamp,$$@,$(2)/pdn.odb $(SESSION) flow/$(1)/setup.tcl flow/lib/scan.tcl)

$(2)/scan.odb: $(2)/stamps/scan
	$$(call run_stage,$(1),$(2),scan,$$(call openroad,$(1),$(2),scan,$(4)))

$(2)/stamps/global_place: $(2)/scan.odb $(4) FORCE
	$$(call stamp,$$@,$(2)/scan.odb $(4) $(SESSION) flow/$(1)/setup.tcl flow/lib/global_place.tcl)

$(2)/global_place.odb: $(2)/stamps/global_place
	$$(call run_stage,$(1),$(2),global_place,$$(call openroad,$(1),$(2),global_place,$(4)))

$(2)/stamps/place: $(2)/global_place.odb $(4) FORCE
	$$(call stamp,$$@,$(2)/global_place.odb $(4) $(SESSION) flow/$(1)/setup.tcl flow/lib/place.tcl)

$(2)/placed.odb: $(2)/stamps/place
	$$(call run_stage,$(1),$(2),place,$$(call openroad,$(1),$(2),place,$(4)))

$(2)/stamps/report: $(2)/placed.odb $(4) FORCE
	$$(call stamp,$$@,$(2)/placed.odb $(4) $(SESSION) flow/$(1)/setup.tcl flow/lib/report.tcl scripts/count_cells.py,$(MAX_SLVT_PCT))

$(2)/reports/summary.txt: $(2)/stamps/report
	$$(call run_stage,$(1),$(2),report,$$(call openroad,$(1),$(2),report,$(4),STAGE=placed))
	set -o pipefail; $(PYTHON) scripts/count_cells.py --max-slvt $(MAX_SLVT_PCT) $(2)/synth.v $(2)/placed.v | tee $(2)/reports/cells.txt

$(2)/placed.png: $(2)/placed.odb flow/lib/layout_image.py
	$(PYTHON) flow/lib/layout_image.py $(2)/placed.def $$@

$(2)/stamps/views: $(2)/$(VIEW_FROM).odb $(4) FORCE
	$$(call stamp,$$@,$(2)/$(VIEW_FROM).odb $(4) $(SESSION) flow/$(1)/setup.tcl flow/lib/views.tcl,$(VIEW_FROM))

$(2)/views/$(1).lef: $(2)/stamps/views
	$$(call run_stage,$(1),$(2),views_lef,$$(call openroad,$(1),$(2),views,$(4),VIEW=lef VIEW_FROM=$(VIEW_FROM)))

$(2)/views/$(1)_%.lib: $(2)/stamps/views
	$$(call run_stage,$(1),$(2),views_$$*,$$(call openroad,$(1),$(2),views,$(4),VIEW=$$* VIEW_FROM=$(VIEW_FROM)))
endef


# Back end of one level: scan chains, clock tree, routes, fill, stream and
# views. Extra inputs restart every stage when their content changes.
# $(call back_flow,level,folder,sdc,extra inputs)
define back_flow
$(2)/stamps/scan_stitch: $(2)/placed.odb FORCE
	$$(call stamp,$$@,$(2)/placed.odb $(SESSION) flow/$(1)/setup.tcl flow/lib/scan_stitch.tcl $(4))

$(2)/scan_stitch.odb: $(2)/stamps/scan_stitch
	$$(call run_stage,$(1),$(2),scan_stitch,$$(call openroad,$(1),$(2),scan_stitch,$(3)))

$(2)/stamps/cts: $(2)/scan_stitch.odb $(3) FORCE
	$$(call stamp,$$@,$(2)/scan_stitch.odb $(3) $(BACKEND) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/lib/cts.tcl $(4))

$(2)/cts.odb: $(2)/stamps/cts
	$$(call run_stage,$(1),$(2),cts,$$(call openroad,$(1),$(2),cts,$(3)))

$(2)/stamps/global_route: $(2)/cts.odb $(3) FORCE
	$$(call stamp,$$@,$(2)/cts.odb $(3) $(BACKEND) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/lib/global_route.tcl $(4))

$(2)/global_route.odb: $(2)/stamps/global_route
	$$(call run_stage,$(1),$(2),global_route,$$(call openroad,$(1),$(2),global_route,$(3)))

$(2)/stamps/route: $(2)/global_route.odb FORCE
	$$(call stamp,$$@,$(2)/global_route.odb $(BACKEND) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/lib/route.tcl $(4))

$(2)/routed.odb: $(2)/stamps/route
	$$(call run_stage,$(1),$(2),route,$$(call openroad,$(1),$(2),route,$(3)))

# Slew, setup and hold repair on the routed level's extracted wires, then
# every net routed again. A level takes it when FILL_FROM_level is eco.
# ECO_INPUTS_level lists the level's own further inputs of the stage.
$(2)/stamps/eco: $(2)/routed.odb $(3) $(ECO_INPUTS_$(1)) FORCE
	$$(call stamp,$$@,$(2)/routed.odb $(3) $(BACKEND) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/lib/eco.tcl $(4) $(ECO_INPUTS_$(1)))

$(2)/eco.odb: $(2)/stamps/eco
	$$(call run_stage,$(1),$(2),eco_extract,$$(call openroad,$(1),$(2),eco,$(3),ECO_STEP=extract))
	$$(call run_stage,$(1),$(2),eco,$$(call openroad,$(1),$(2),eco,$(3),ECO_STEP=repair))

# Vt swap on the repaired level's extracted wires, for the last setup
# misses, with no wire moved. A level takes it when FILL_FROM_level is
# swapped.
$(2)/stamps/swap: $(2)/eco.odb $(3) FORCE
	$$(call stamp,$$@,$(2)/eco.odb $(3) $(BACKEND) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/lib/vt_swap.tcl $(4))

$(2)/swapped.odb: $(2)/stamps/swap
	$$(call run_stage,$(1),$(2),swap_extract,$$(call openroad,$(1),$(2),vt_swap,$(3),ECO_STEP=extract))
	$$(call run_stage,$(1),$(2),swap,$$(call openroad,$(1),$(2),vt_swap,$(3),ECO_STEP=swap))

# Local patch of the swapped level for the misses that the ECO's full
# route left, with every other wire kept. A level takes it when
# FILL_FROM_level is patched.
$(2)/stamps/patch: $(2)/swapped.odb $(3) FORCE
	$$(call stamp,$$@,$(2)/swapped.odb $(2)/reports/eco_drc.rpt $(3) $(BACKEND) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/lib/patch.tcl flow/lib/patch_sessions.sh $(4) $(PATCH_INPUTS_$(1)))

$(2)/patched.odb: $(2)/stamps/patch
	$$(call run_stage,$(1),$(2),patch_extract,$$(call openroad,$(1),$(2),patch,$(3),ECO_STEP=extract PATCH_FROM=swapped))
	$$(call run_stage,$(1),$(2),patch_measure_ss,$$(call openroad,$(1),$(2),patch,$(3),ECO_STEP=measure CORNER=ss PATCH_FROM=swapped))
	$$(call run_stage,$(1),$(2),patch_measure_tt,$$(call openroad,$(1),$(2),patch,$(3),ECO_STEP=measure CORNER=tt PATCH_FROM=swapped))
	$$(call run_stage,$(1),$(2),patch,flow/lib/patch_sessions.sh $(2)/reports/patch_again.txt \
	  $$(call openroad,$(1),$(2),patch,$(3),ECO_STEP=patch PATCH_FROM=swapped))

# A second patch round on the first round's own extraction, for a level
# whose patch also repairs timing (FILL_FROM_level is patched2): the first
# round's clock edits move hold after its repair, as on run pag_bank-19's
# layout (-1.84 ps at FF behind a moved leaf buffer).
$(2)/stamps/patch2: $(2)/patched.odb $(3) FORCE
	$$(call stamp,$$@,$(2)/patched.odb $(2)/reports/patch_drc.rpt $(3) $(BACKEND) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/lib/patch.tcl flow/lib/patch_sessions.sh $(4) $(PATCH_INPUTS_$(1)))

$(2)/patched2.odb: $(2)/stamps/patch2
	$$(call run_stage,$(1),$(2),patch2_extract,$$(call openroad,$(1),$(2),patch,$(3),ECO_STEP=extract PATCH_FROM=patched PATCH_TO=patched2))
	$$(call run_stage,$(1),$(2),patch2_measure_ss,$$(call openroad,$(1),$(2),patch,$(3),ECO_STEP=measure CORNER=ss PATCH_FROM=patched PATCH_TO=patched2))
	$$(call run_stage,$(1),$(2),patch2_measure_tt,$$(call openroad,$(1),$(2),patch,$(3),ECO_STEP=measure CORNER=tt PATCH_FROM=patched PATCH_TO=patched2))
	$$(call run_stage,$(1),$(2),patch2,flow/lib/patch_sessions.sh $(2)/reports/patched2_again.txt \
	  $$(call openroad,$(1),$(2),patch,$(3),ECO_STEP=patch PATCH_FROM=patched PATCH_TO=patched2))

# A level may repair the routed database in a stage of its own first
# (FILL_FROM_level names its database)
$(2)/stamps/fill: $(2)/$(or $(FILL_FROM_$(1)),routed).odb FORCE
	$$(call stamp,$$@,$(2)/$(or $(FILL_FROM_$(1)),routed).odb $(BACKEND) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/lib/fill.tcl $(4))

$(2)/final.odb: $(2)/stamps/fill
	$$(call run_stage,$(1),$(2),fill,$$(call openroad,$(1),$(2),fill,$(3),FILL_FROM=$(or $(FILL_FROM_$(1)),routed)))

$(2)/stamps/gds: $(2)/final.odb FORCE
	$$(call stamp,$$@,$(2)/final.odb flow/lib/platform.tcl flow/$(1)/setup.tcl flow/lib/stream_gds.py $(4) $(GDS_INPUTS_$(1)))

$(2)/final.gds: $(2)/stamps/gds
	$$(call run_stage,$(1),$(2),gds,env LEVEL=$(1) $(PYTHON) flow/lib/stream_gds.py $(2)/final.def $$@)

$(2)/stamps/clock_report: $(2)/cts.odb $(3) FORCE
	$$(call stamp,$$@,$(2)/cts.odb $(3) $(SESSION) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/lib/clock_report.tcl $(4))

$(2)/reports/clock_%.txt: $(2)/stamps/clock_report
	$$(call run_stage,$(1),$(2),clock_report_$$*,$$(call openroad,$(1),$(2),clock_report,$(3),CORNER=$$* STAGE=cts))

# Views of the routed level, in the same files as those of the placed one
$(2)/stamps/final_views: $(2)/final.odb $(3) FORCE
	$$(call stamp,$$@,$(2)/final.odb $(3) $(SESSION) flow/$(1)/setup.tcl flow/lib/final_views.tcl $(4))

$(2)/stamps/final_view_%: $(2)/stamps/final_views
	$$(call run_stage,$(1),$(2),final_views_$$*,$$(call openroad,$(1),$(2),final_views,$(3),VIEW=$$*))
	touch $$@

# Clock arrivals of the routed level on its extracted wires, one corner a
# session, from the parasitics that its timing view was written with
$(2)/reports/clock_final_%.txt: $(2)/stamps/final_view_% $(2)/stamps/clock_report
	$$(call run_stage,$(1),$(2),clock_report_final_$$*,$$(call openroad,$(1),$(2),clock_report,$(3),CORNER=$$* STAGE=final SPEF=$(2)/final_$$*.spef))

# Hold buffers by mode and path class, after the tree on its estimates and
# on the routed level's extracted wires, at SS
$(2)/reports/hold_buffers_cts.txt: $(2)/cts.odb
	$$(call run_stage,$(1),$(2),hold_report_cts,$$(call openroad,$(1),$(2),hold_report,$(3),CORNER=ss STAGE=cts))

$(2)/reports/hold_buffers_final.txt: $(2)/final.odb $(2)/stamps/final_view_ss
	$$(call run_stage,$(1),$(2),hold_report_final,$$(call openroad,$(1),$(2),hold_report,$(3),CORNER=ss STAGE=final SPEF=$(2)/final_ss.spef))
endef

include $(wildcard flow/*/rules.mk)

# Run the project's CI steps where they are listed, else the bank's checks
ifneq ($(wildcard flow/ci.mk),)
include flow/ci.mk
else
ci: ci-bank
endif

# The project's own checks beside sign-off
include flow/checks.mk

# Full build, sign-off and hand-off
include flow/signoff.mk
