# Implementation flow of mob

FLOW_HOME ?= /opt/orfs/flow
FLOW_RUN ?= base
FLOW_VARIANT ?= base
NUM_CORES ?= 8
MOB_SB_ENTRIES ?=

FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_WORK := $(abspath build/flow/$(FLOW_RUN))
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/mob/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/mob/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/mob/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_WORK)/stamps
PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb

# The platform sets its own list, so the flop without a scan twin is barred here.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(if $(MOB_RTL),MOB_RTL="$(abspath $(MOB_RTL))") $(if $(MOB_SB_ENTRIES),MOB_SB_ENTRIES=$(MOB_SB_ENTRIES))

FLOW_RTL = $(if $(MOB_RTL),$(MOB_RTL),$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON = flow/config.mk flow/plan.tcl flow/checks.tcl
FLOW_SYNTH_INPUTS = $(FLOW_RTL) flow/config.mk flow/synth.tcl flow/synth_write.tcl constraints/func.sdc
FLOW_SDC_INPUTS = $(FLOW_STAMPS)/synth flow/plan.tcl flow/checks.tcl flow/sdc_check.tcl \
  constraints/func.sdc constraints/shift.sdc
FLOW_FLOORPLAN_INPUTS = $(FLOW_STAMPS)/sdc $(FLOW_COMMON) flow/floorplan.tcl flow/io_placement.tcl \
  flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl
FLOW_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan $(FLOW_COMMON) flow/query.tcl flow/place_guides.tcl flow/scan_stitch.tcl
FLOW_SETTINGS = $(FLOW_DONT_USE) $(FLOW_VARIANT) $(NUM_CORES) $(MOB_RTL) $(MOB_SB_ENTRIES) \
  $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

# Hash of a stage's input files and settings
flow_hash = { cat $(1) && echo '$(FLOW_SETTINGS)'; } | sha256sum | cut -d' ' -f1

# Read one mode's constraints on the synthesized netlist
flow_sdc_check = $(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/sdc_check.tcl) RUN_LOG_NAME_STEM=1_3_sdc_$(1) \
  MOB_CHECK_SDC=$(abspath constraints/$(1).sdc)

# Run ORFS steps when the hash of a stage's inputs differs from its stamp
# $(1) stage, $(2) input files, $(3) commands, $(4) result that must exist, $(5) logs to scan
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( $(call flow_hash,$(2)) ) || exit 1; \
	if [ -f $(4) ] && [ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "flow: $(1) is up to date ($(4))"; \
	else \
	  echo "flow: running $(1) in $(FLOW_WORK)"; \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  $(3) || exit 1; \
	  if grep -HE '\[WARNING STA-[0-9]+\].*not found' $(5); then \
	    echo "flow: $(1) names an object that does not exist"; exit 1; \
	  fi; \
	  echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place check-floorplan check-floorplan-bad picture flow-clean

synth:
	$(call flow_stage,synth,$(FLOW_SYNTH_INPUTS),\
	  $(FLOW_ORFS) clean_synth && $(FLOW_ORFS) do-yosys-canonicalize && $(FLOW_ORFS) do-yosys && \
	  $(FLOW_ORFS) do-1_synth,\
	  $(FLOW_RESULTS)/1_synth.v,$(FLOW_LOGS)/1_synth.log)
	$(call flow_stage,sdc,$(FLOW_SDC_INPUTS),\
	  $(call flow_sdc_check,func) && $(call flow_sdc_check,shift),\
	  $(FLOW_LOGS)/1_3_sdc_shift.log,$(FLOW_LOGS)/1_3_sdc_*.log)
	@grep -E "cells$$|Chip area" $(FLOW_REPORTS)/synth_stat.txt | tail -2

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_ORFS) do-floorplan,\
	  $(FLOW_RESULTS)/2_floorplan.odb,$(FLOW_LOGS)/2_*.log)

place: floorplan
	$(call flow_stage,place,$(FLOW_PLACE_INPUTS),\
	  $(FLOW_ORFS) do-3_1_place_gp_skip_io && $(FLOW_ORFS) do-3_2_place_iop && $(FLOW_ORFS) do-3_3_place_gp,\
	  $(PLACED_ODB),$(FLOW_LOGS)/3_*.log)

$(PLACED_ODB): place
	@:

# Floorplan and scan targets on the placed design
check-floorplan: place
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb CHECK_PLACED_ODB=$(PLACED_ODB) \
	  CHECK_CONFIG=$(FLOW_CONFIG)

# The check must fail on a damaged floorplan, in each of the checks that the damage breaks
FLOORPLAN_BAD := tests/cases/floorplan_bad
check-floorplan-bad: place
	@if $(FLOW_ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan_bad \
	  CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb CHECK_PLACED_ODB=$(PLACED_ODB) \
	  CHECK_CONFIG=$(abspath $(FLOORPLAN_BAD)/config.mk) \
	  CHECK_DAMAGE=$(abspath $(FLOORPLAN_BAD)/damage.tcl); then \
	  echo "check-floorplan-bad: the check passed a damaged floorplan"; exit 1; \
	fi; \
	missing=0; \
	while read -r name; do \
	  if grep -F "check $$name " $(FLOW_LOGS)/check_floorplan_bad.log | grep -q " FAIL "; then \
	    echo "check-floorplan-bad: '$$name' failed, as it must"; \
	  else \
	    echo "check-floorplan-bad: '$$name' did not fail"; missing=1; \
	  fi; \
	done < $(FLOORPLAN_BAD)/expected_failures.txt; \
	exit $$missing

# Picture of the placed design for the run records
PICTURE_PNG ?= build/picture.png
picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(PLACED_ODB) PICTURE_PNG=$(abspath $(PICTURE_PNG)) PICTURE_WIDTH=800 \
	  openroad -no_splash -exit flow/picture.tcl

flow-clean:
	rm -rf $(FLOW_WORK)
