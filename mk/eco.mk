# ECO revision mob_eco

ECO_SRC := build/eco/src
ECO_PATCHES := $(wildcard eco/*.patch)

.PHONY: eco-src eco-bench eco-function

# Apply the ECO patches to a copy of the RTL and the testbench
# The copy is made again on every call, so it never holds a patch twice.
eco-src:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@if find $(ECO_SRC) -name '*.rej' | grep -q .; then echo "eco: a patch was rejected"; exit 1; fi

# Run the bench on the patched RTL
eco-bench: eco-src macro-libs
	$(SIGNOFF) run signoff/mob_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/eco_bench

# Run the bench with coverage and mutants on the patched RTL
eco-function: eco-src macro-libs
	$(SIGNOFF) run signoff/mob_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/eco_function

# Layout of the ECO revision
# The patched RTL is synthesized as a flow run of its own. The layout starts from a routed base database, by default
# the base run's repaired one, and is written as a variant beside it.
ECO_RUN := eco
ECO_VARIANT := mob_eco
ECO_SYNTH_RESULTS := $(abspath build/flow/$(ECO_RUN))/results/asap7/mob/$(ECO_VARIANT)

ECO_WORK := $(abspath build/eco)
ECO_PATCH := $(ECO_WORK)/mob_eco.patch
ECO_LAYOUT_RESULTS := $(FLOW_WORK)/results/asap7/mob/$(ECO_VARIANT)
ECO_LAYOUT_LOGS := $(FLOW_WORK)/logs/asap7/mob/$(ECO_VARIANT)
ECO_LAYOUT_REPORTS := $(FLOW_WORK)/reports/asap7/mob/$(ECO_VARIANT)
ECO_VIEWS := $(FLOW_WORK)/views_$(ECO_VARIANT)

# Routed base to start from: by default the base run's repaired database, which is then built first
ifeq ($(ECO_BASE_ODB_DIR),)
ECO_BASE_ODB_DIR := $(ROUTE_ECO_RESULTS)
ECO_BASE_BUILD := eco
endif
ECO_BASE_SYNTH ?= $(FLOW_RESULTS)/1_synth.v

ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_LEFS := $(addprefix $(ECO_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_128x64.lef fakeregfile_64x64.lef)
ECO_LIBERTY = $(wildcard $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(1)_SS_nldm_*.lib.gz)
ECO_CONES = python3 scripts/eco_cones.py --lef $(ECO_LEFS) \
  --liberty $(filter-out %SEQ%,$(call ECO_LIBERTY,LVT) $(call ECO_LIBERTY,SLVT))
ECO_LAYOUT_SCRIPTS = flow/mob_eco.tcl flow/cts_hold.tcl flow/plan.tcl

.PHONY: eco-synth eco-cones eco-cones-test eco-layout eco-views

# Synthesize the patched RTL
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth FLOW_RUN=$(ECO_RUN) FLOW_VARIANT=$(ECO_VARIANT) \
	  MOB_RTL="$$(ls $(ECO_SRC)/rtl/*.sv | tr '\n' ' ')"

# Patch of the changed cones, from the two synthesized netlists and the base layout's netlist
eco-cones: eco-synth $(ECO_BASE_BUILD)
	@mkdir -p $(ECO_WORK)
	$(call flow_stage,eco_cones,$(ECO_BASE_SYNTH) $(ECO_SYNTH_RESULTS)/1_synth.v $(ECO_BASE_ODB_DIR)/6_final.v \
	    scripts/eco_cones.py,\
	  rm -rf $(ECO_WORK)/cones && \
	  $(ECO_CONES) --base $(ECO_BASE_SYNTH) --eco $(ECO_SYNTH_RESULTS)/1_synth.v \
	    --layout $(ECO_BASE_ODB_DIR)/6_final.v --out $(ECO_PATCH) --work $(ECO_WORK)/cones --jobs $(NUM_CORES) \
	    2>&1 | tee $(ECO_WORK)/eco_cones.log; test $${PIPESTATUS[0]} -eq 0,\
	  $(ECO_PATCH),$(ECO_WORK)/eco_cones.log)

# The cone copy on two pairs of small netlists must give the expected patches, one of them with a cut through an
# inverter, and must fail on a netlist it cannot read
ECO_CONES_CASE := tests/cases/eco_cones
eco-cones-test:
	@mkdir -p $(ECO_WORK)/test
	@echo "eco-cones-test: running on $(ECO_CONES_CASE)/base.v and eco.v"
	@$(ECO_CONES) --base $(ECO_CONES_CASE)/base.v --eco $(ECO_CONES_CASE)/eco.v --out $(ECO_WORK)/test/eco.patch \
	  --work $(ECO_WORK)/test/work --jobs 1
	@diff $(ECO_CONES_CASE)/expected.patch $(ECO_WORK)/test/eco.patch || \
	  { echo "eco-cones-test: the patch differs from $(ECO_CONES_CASE)/expected.patch"; exit 1; }
	@echo "eco-cones-test: the patch is the expected one"
	@echo "eco-cones-test: running on $(ECO_CONES_CASE)/complement_base.v and complement_eco.v"
	@$(ECO_CONES) --base $(ECO_CONES_CASE)/complement_base.v --eco $(ECO_CONES_CASE)/complement_eco.v \
	  --out $(ECO_WORK)/test/complement.patch --work $(ECO_WORK)/test/work_complement --jobs 1
	@diff $(ECO_CONES_CASE)/complement.patch $(ECO_WORK)/test/complement.patch || \
	  { echo "eco-cones-test: the patch differs from $(ECO_CONES_CASE)/complement.patch"; exit 1; }
	@echo "eco-cones-test: the complemented cut is the expected one"
	@$(ECO_CONES) --base $(ECO_CONES_CASE)/base.v --eco $(ECO_CONES_CASE)/bad.v --out $(ECO_WORK)/test/bad.patch \
	  --work $(ECO_WORK)/test/work_bad --jobs 1 > $(ECO_WORK)/test/bad.log 2>&1; status=$$?; \
	cat $(ECO_WORK)/test/bad.log; \
	if [ $$status -eq 1 ] && grep -q '^eco_cones: FAIL' $(ECO_WORK)/test/bad.log; then \
	  echo "eco-cones-test: the bad netlist failed, as it must"; \
	else \
	  echo "eco-cones-test: the bad netlist gave status $$status and no failure"; exit 1; \
	fi

# Apply the patch to the routed base, route it, and write the variant's final views
# The scripted stage reports the figures of the change on lines that begin with "ECO".
eco-layout: eco-cones
	@$(call route_settings,mob_eco,$(ROUTE_ECO_VARS))
	$(call flow_stage,mob_eco,$(FLOW_STAMPS)/eco_cones $(FLOW_STAMPS)/mob_eco.settings $(ECO_LAYOUT_SCRIPTS) \
	    $(ECO_BASE_ODB_DIR)/6_final.odb,\
	  $(ROUTE_ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/mob_eco.tcl) \
	    RUN_LOG_NAME_STEM=6_0_mob_eco MOB_ECO_BASE=$(abspath $(ECO_BASE_ODB_DIR)) MOB_ECO_PATCH=$(ECO_PATCH) && \
	  grep -q "^ECO written" $(ECO_LAYOUT_LOGS)/6_0_mob_eco.log && \
	  cp $(ECO_LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_LAYOUT_RESULTS)/6_final.sdc && \
	  $(ROUTE_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds,\
	  $(ECO_LAYOUT_RESULTS)/6_final.gds,$(ECO_LAYOUT_LOGS)/6_*.log)
	@grep -E "^ECO (fold|figures|before|after)" $(ECO_LAYOUT_LOGS)/6_0_mob_eco.log

# Hand-off views of the ECO layout, as make views writes them for the base
eco-views: eco-layout
	$(call flow_stage,eco_views,$(FLOW_STAMPS)/mob_eco $(ROUTE_VIEWS_SCRIPTS),\
	  rm -rf $(ECO_VIEWS) && mkdir -p $(ECO_VIEWS) && \
	  for mode in func shift; do \
	    grep -v "^[[:space:]]*set_driving_cell" constraints/$$mode.sdc > $(ECO_VIEWS)/$${mode}_undriven.sdc || exit 1; \
	  done && \
	  for view in slow:func fast:func slow:shift; do \
	    $(ROUTE_ORFS) FLOW_VARIANT=$(ECO_VARIANT) CORNERS=$${view%:*} run RUN_SCRIPT=$(abspath flow/views.tcl) \
	      RUN_LOG_NAME_STEM=7_views_$${view/:/_} MOB_VIEWS=$(ECO_VIEWS) MOB_VIEWS_MODE=$${view#*:} || exit 1; \
	    grep -q "^Views written" $(ECO_LAYOUT_LOGS)/7_views_$${view/:/_}.log || exit 1; \
	  done && \
	  cp $(ECO_LAYOUT_RESULTS)/6_final.gds $(ECO_VIEWS)/mob.gds,\
	  $(ECO_VIEWS)/mob.gds,$(ECO_LAYOUT_LOGS)/7_views_*.log)
	@ls -l $(ECO_VIEWS)
