# Project checks beyond the sign-off command

CHECKS_WORK := build/checks
CHECKS_THREADS := 2
CHECKS_PLACED_ODB = $(or $(PLACED_ODB),build/flow/base/results/asap7/mob/base/3_3_place_gp.odb)

# Empty: write the netlist from the placed database
SCAN_NETLIST ?=
XCHECK_NETLIST ?=
VT_ODB ?= $(CHECKS_PLACED_ODB)
VT_LIMIT_PCT ?= 25
NO_PATH_ODB ?= $(CHECKS_PLACED_ODB)

CHECKS_OPENROAD = openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit

CHECKS_XCHECK = bash scripts/xcheck.sh $(if $(XCHECK_NETLIST),--netlist $(XCHECK_NETLIST),--odb $(CHECKS_PLACED_ODB))
CHECKS_SCAN_SHIFT = bash scripts/scan_shift.sh $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--odb $(CHECKS_PLACED_ODB))
CHECKS_NO_PATH = NO_PATH_ODB=$(NO_PATH_ODB) FLOW_HOME=$(FLOW_HOME) $(CHECKS_OPENROAD) scripts/no_path.tcl
CHECKS_VT_SHARE = VT_ODB=$(VT_ODB) VT_LIMIT_PCT=$(VT_LIMIT_PCT) $(CHECKS_OPENROAD) scripts/vt_share.tcl

# Run a check on its bad case, which must end in a finding: status 1 and a FAIL line
# A check that cannot run exits with 2, so a crash never passes for a finding.
# $(1) check name, $(2) command
define checks_bad
	@mkdir -p $(CHECKS_WORK)
	@echo "$(1)-bad: running the check on its bad case"
	@$(2) 2>&1 | tee $(CHECKS_WORK)/$(1)_bad.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && grep -q '^$(1): FAIL' $(CHECKS_WORK)/$(1)_bad.log; then \
	  echo "$(1)-bad: the check failed the bad case, as it must"; \
	else \
	  echo "$(1)-bad: the check gave no finding on the bad case (status $$status)"; exit 1; \
	fi
endef

.PHONY: checks checks-bad xcheck xcheck-bad scan-shift scan-shift-bad vt-share vt-share-bad no-path no-path-bad

checks: xcheck scan-shift vt-share no-path

checks-bad: xcheck-bad scan-shift-bad vt-share-bad no-path-bad

# Four-state simulation of the netlist after reset
xcheck:
	$(CHECKS_XCHECK) --out $(CHECKS_WORK)/xcheck

xcheck-bad:
	$(call checks_bad,xcheck,$(CHECKS_XCHECK) --out $(CHECKS_WORK)/xcheck_bad \
	  --edit tests/cases/xcheck_bad/cut_reset.awk)

# Scan shift through every chain of the netlist
scan-shift:
	$(CHECKS_SCAN_SHIFT) --out $(CHECKS_WORK)/scan_shift

scan-shift-bad:
	$(call checks_bad,scan-shift,$(CHECKS_SCAN_SHIFT) --out $(CHECKS_WORK)/scan_shift_bad \
	  --cut tests/cases/scan_shift_bad/cut.awk)

# Share of SLVT cells
vt-share:
	@mkdir -p $(CHECKS_WORK)
	$(CHECKS_VT_SHARE)

vt-share-bad:
	$(call checks_bad,vt-share,VT_DAMAGE=tests/cases/vt_share_bad/damage.tcl $(CHECKS_VT_SHARE))

# No path from the core reset to an output, nor from rollback to the alias fault
no-path:
	NO_PATH_PAIRS=tests/no_path/pairs.txt $(CHECKS_NO_PATH)

no-path-bad:
	$(call checks_bad,no-path,NO_PATH_PAIRS=tests/cases/no_path_bad/pairs.txt $(CHECKS_NO_PATH))
