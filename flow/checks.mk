# ============================================================================
# checks.mk : checks of targets that sign-off does not measure
# ============================================================================

CHECKS_DIR ?= $(FLOW_DIR)/../own_checks

# The final database and netlist by default. A trial database or netlist
# can be named on the command line, for example CHECK_NETLIST=.../4_cts.odb
# for the scan shift simulation.
CHECK_DATABASE   ?= $(FINAL)/6_final.odb
CHECK_NETLIST    ?= $(FINAL)/6_final.v

# Extraction of the last sign-off run of make signoff, whose output folder
# is not the command's default one.
CHECK_PARASITICS ?= $(FLOW_DIR)/../signoff/parasitics

# Synthesis report of the same run, for the starting utilisation.
CHECK_SYNTH_REPORT ?= $(WORK_HOME)/reports/asap7/marapi_ec/base/synth_stat.txt

OWN_CHECKS = clock-report slvt-share scan-shift reset-xcheck-netlist floorplan-final

.PHONY: $(OWN_CHECKS) own-checks

# The final stage writes the database and the netlist ahead of its GDS, in
# the base flow and in its eco variant.
$(RESULTS)/6_final.odb $(RESULTS)/6_final.v: $(RESULTS)/6_final.gds
	@test -f $@
$(FINAL)/6_final.odb $(FINAL)/6_final.v: $(FINAL)/6_final.gds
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

# ---------------------------------------------------------------- reset
# The kit's cell models are read from the platform, and the SRAM model is
# the project's own.
reset-xcheck-netlist: $(CHECK_NETLIST)
	$(call run_check,reset_xcheck_netlist.log,FLOW_HOME=$(FLOW_HOME) sh tests/reset_xcheck/run.sh \
	    --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/reset_xcheck)

# ---------------------------------------------------------------- floorplan and scan
# The placed check of CI, run on the final database with its routing.
floorplan-final: $(CHECK_DATABASE) $(CHECK_SYNTH_REPORT)
	$(call run_check,floorplan_final.log,MARAPI_PLACED=$(CHECK_DATABASE) MARAPI_SYNTH_REPORT=$(CHECK_SYNTH_REPORT) \
	    MARAPI_ROUTED=1 MARAPI_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl)

# ---------------------------------------------------------------- all
# Every check runs, so one failure does not hide the others. They run side
# by side, each printing its log when it ends.
own-checks:
	$(MAKE) --no-print-directory -k -j $(words $(OWN_CHECKS)) $(OWN_CHECKS)
