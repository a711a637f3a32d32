# ============================================================================
# checks.mk : checks of targets that sign-off does not measure
# ============================================================================

CHECKS_DIR ?= $(FLOW_DIR)/../own_checks

# The final database and netlist by default. A trial database or netlist
# can be named on the command line, for example CHECK_NETLIST=.../4_cts.odb
# for the scan shift simulation.
CHECK_DATABASE   ?= $(RESULTS)/6_final.odb
CHECK_NETLIST    ?= $(RESULTS)/6_final.v

# Extraction of the last sign-off run of make signoff, whose output folder
# is not the command's default one.
CHECK_PARASITICS ?= $(FLOW_DIR)/../signoff/parasitics

.PHONY: clock-report slvt-share scan-shift own-checks

# The final stage writes the database and the netlist ahead of its GDS.
$(RESULTS)/6_final.odb $(RESULTS)/6_final.v: $(RESULTS)/6_final.gds
	@test -f $@

# Runs a check with its log under CHECKS_DIR, prints the log and keeps the
# check's exit status.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@echo "$(2) > $(CHECKS_DIR)/$(1)"
	@$(2) > $(CHECKS_DIR)/$(1) 2>&1; status=$$?; cat $(CHECKS_DIR)/$(1); exit $$status
endef

# ---------------------------------------------------------------- clock tree
clock-report: $(CHECK_DATABASE)
	$(call run_check,clock_report.log,MARAPI_FINAL=$(CHECK_DATABASE) MARAPI_PARASITICS=$(CHECK_PARASITICS) \
	    MARAPI_CLOCK_WORK=$(CHECKS_DIR)/clock_tree openroad -exit -no_init -threads 2 scripts/clock_tree_report.tcl)

# ---------------------------------------------------------------- cell flavours
slvt-share: $(CHECK_NETLIST)
	$(call run_check,slvt_share.log,python3 scripts/slvt_share.py $(CHECK_NETLIST))

# ---------------------------------------------------------------- scan shift
scan-shift: $(CHECK_NETLIST)
	$(call run_check,scan_shift.log,python3 scripts/scan_shift/run.py $(CHECK_NETLIST) --work $(CHECKS_DIR)/scan_shift)

# ---------------------------------------------------------------- all
# Every check runs, so one failure does not hide the others.
own-checks:
	@status=0; \
	for check in clock-report slvt-share scan-shift; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
