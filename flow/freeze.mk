# ============================================================================
# freeze.mk : release 1.2, adaptation freeze ECO
# ============================================================================

# Release 1.1 stays as its flow builds it. The change lives in patches,
# which are applied to a copy under the build folder; the copy's RTL is
# synthesised in the freeze variant, and the ECO edits release 1.1's final
# database in the same variant. Stamps of their own keep release 1.1 from
# ever being rebuilt from the copy.
FREEZE_DIR      := $(FLOW_DIR)/../freeze
FREEZE_SOURCE   := $(FREEZE_DIR)/src
FREEZE_VARIANT  := freeze
FREEZE          := $(WORK_HOME)/results/asap7/marapi_ec/$(FREEZE_VARIANT)
FREEZE_LOGS     := $(WORK_HOME)/logs/asap7/marapi_ec/$(FREEZE_VARIANT)
FREEZE_STAMPS   := $(STAMPS)/$(FREEZE_VARIANT)
FREEZE_CONFIG   := signoff/marapi_ec_freeze.toml

# Each patch touches files of its own, applied with patch -p1 in the copy.
FREEZE_PATCHES  = $(sort $(wildcard eco/freeze/*.patch))
FREEZE_COPIED   = design.json $(MARAPI_RTL) tb/marapi_ec_tb.sv $(wildcard model/*.py) \
                  $(wildcard tests/cases/*.hex) doc/specification.rst doc/interface.rst \
                  $(wildcard constraints/*.sdc) flow/config.mk
FREEZE_RTL      = $(addprefix $(FREEZE_SOURCE)/,$(MARAPI_RTL))

FREEZE_EDIT_INPUTS  = flow/freeze_edit.tcl
FREEZE_ROUTE_INPUTS = flow/freeze_route.tcl
FREEZE_CHECK_INPUTS = flow/freeze_check.tcl flow/final_pre.tcl

FREEZE_RUN = $(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" FLOW_VARIANT=$(FREEZE_VARIANT)
FREEZE_SIGNOFF = signoff run $(FREEZE_CONFIG) -j $(NUM_CORES)

.PHONY: freeze-source freeze-synth freeze-edit freeze-proof freeze freeze-views freeze-views-update \
        freeze-own-checks freeze-ci freeze-image signoff-freeze

# ---------------------------------------------------------------- stamps
$(FREEZE_STAMPS)/source.sum: $(FREEZE_COPIED) $(FREEZE_PATCHES) FORCE
	@mkdir -p $(@D)
	$(call stamp,,$(FREEZE_PATCHES))
$(FREEZE_STAMPS)/synth.sum: $(FREEZE_SOURCE)/design.json FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(FREEZE_RTL) $(wildcard $(FREEZE_SOURCE)/constraints/*.sdc); \
	   $(call config,$(SYNTH_CONFIG)) echo '$(SYNTH_DONT_USE)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
$(FREEZE_STAMPS)/edit.sum: $(FINAL)/6_final.odb $(FREEZE_EDIT_INPUTS) FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ROUTE_CONFIG),$(DONT_USE_CELLS))
$(FREEZE_STAMPS)/route.sum: $(FREEZE)/7_1_freeze_edit.odb $(FREEZE_ROUTE_INPUTS) FORCE | $(FREEZE)/7_1_freeze_proof.txt
	@mkdir -p $(@D)
	$(call stamp,$(ROUTE_CONFIG),$(DONT_USE_CELLS))
$(FREEZE_STAMPS)/check.sum: $(FREEZE)/7_2_freeze_route.odb $(FREEZE_CHECK_INPUTS) FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO_CONFIG),$(DONT_USE_CELLS))

# ---------------------------------------------------------------- patched copy
freeze-source: $(FREEZE_SOURCE)/design.json
$(FREEZE_SOURCE)/design.json: $(FREEZE_STAMPS)/source.sum
	rm -rf $(FREEZE_SOURCE)
	mkdir -p $(FREEZE_SOURCE)
	cp --parents $(FREEZE_COPIED) $(FREEZE_SOURCE)/
	for patch in $(FREEZE_PATCHES); do patch -s -p1 -d $(FREEZE_SOURCE) < $$patch || exit 1; done
	touch $@

# ---------------------------------------------------------------- synthesis
# The copy's own config.mk places the sources in the copy.
freeze-synth: $(FREEZE)/1_synth.odb
$(FREEZE)/1_synth.odb: $(FREEZE_STAMPS)/synth.sum
	rm -f $(FREEZE)/clock_period.txt
	$(ORFS) DESIGN_CONFIG=$(abspath $(FREEZE_SOURCE))/flow/config.mk FLOW_VARIANT=$(FREEZE_VARIANT) \
	    DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(FREEZE)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth
	! grep -E "STA-[0-9]+\] [a-z ]+ '.*' not found|no valid objects" $(FREEZE_LOGS)/1_synth.log
$(FREEZE)/1_2_yosys.v: $(FREEZE)/1_synth.odb
	@test -f $@

# ---------------------------------------------------------------- ECO
# The netlist edit on release 1.1's final database, then sign-off's
# equivalence proof on the edited, unrouted netlist before any routing.
freeze-edit: $(FREEZE)/7_1_freeze_edit.odb
$(FREEZE)/7_1_freeze_edit.odb: $(FREEZE_STAMPS)/edit.sum
	rm -f $(FREEZE)/7_1_freeze_edit.odb $(FREEZE)/7_1_freeze_edit.sdc $(FREEZE)/7_1_freeze.guide
	$(FREEZE_RUN) RUN_SCRIPT=$(CURDIR)/flow/freeze_edit.tcl RUN_LOG_NAME_STEM=7_1_freeze_edit \
	    MARAPI_FREEZE_INPUT=../$(ECO_VARIANT)/6_final run
	test -s $(FREEZE)/7_1_freeze_edit.odb -a -s $(FREEZE)/7_1_freeze.guide
	grep -E '^freeze' $(FREEZE_LOGS)/7_1_freeze_edit.log

freeze-proof: $(FREEZE)/7_1_freeze_proof.txt
$(FREEZE)/7_1_freeze_proof.txt: $(FREEZE)/7_1_freeze_edit.odb $(FREEZE)/1_2_yosys.v $(FREEZE_SOURCE)/design.json
	$(FREEZE_SIGNOFF) --only equiv -D stage=7_1_freeze_edit --out $(FREEZE_DIR)/signoff-edit > $@.new 2>&1; \
	    status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi
	grep -q '^PASS  equiv' $@

$(FREEZE)/7_2_freeze_route.odb: $(FREEZE_STAMPS)/route.sum
	rm -f $(FREEZE)/7_2_freeze_route.odb $(FREEZE)/7_2_freeze_route.sdc
	$(FREEZE_RUN) RUN_SCRIPT=$(CURDIR)/flow/freeze_route.tcl RUN_LOG_NAME_STEM=7_2_freeze_route run
	test -s $(FREEZE)/7_2_freeze_route.odb -a -s $(FREEZE)/7_2_freeze_route.sdc
	grep -E '^freeze' $(FREEZE_LOGS)/7_2_freeze_route.log

# Timing on the routed edit, with the swaps it calls for, written as the
# variant's routed database for the flow's finishing stage.
$(FREEZE)/5_route.odb: $(FREEZE_STAMPS)/check.sum
	rm -f $(FREEZE)/5_route.odb $(FREEZE)/5_route.sdc
	$(FREEZE_RUN) RUN_SCRIPT=$(CURDIR)/flow/freeze_check.tcl RUN_LOG_NAME_STEM=7_3_freeze_check run
	test -s $(FREEZE)/5_route.odb -a -s $(FREEZE)/5_route.sdc
	grep -E '^freeze' $(FREEZE_LOGS)/7_3_freeze_check.log

freeze: $(FREEZE)/6_final.gds
$(FREEZE)/6_final.gds: $(FREEZE)/5_route.odb
	$(FREEZE_RUN) do-finish do-gds
$(FREEZE)/6_final.odb $(FREEZE)/6_final.v: $(FREEZE)/6_final.gds
	@test -f $@

# ---------------------------------------------------------------- views
FREEZE_VIEWS = $(MAKE) --no-print-directory -j 4 views VIEWS_DIR=$(FREEZE_DIR)/views VIEWS_CONFIG=$(FREEZE_CONFIG) \
    VIEWS_DATABASE=$(FREEZE)/6_final.odb VIEWS_NETLIST=$(FREEZE)/6_final.v VIEWS_GDS=$(FREEZE)/6_final.gds

freeze-views: $(FREEZE)/6_final.gds
	$(FREEZE_VIEWS) VIEWS_PARASITICS=$(FREEZE_DIR)/signoff/parasitics

# The committed LEF and Liberty of release 1.2, which its sign-off compares.
freeze-views-update: freeze-views
	mkdir -p eco/freeze/views
	cp $(FREEZE_DIR)/views/marapi_ec.lef $(foreach corner,$(VIEWS_CORNERS),$(FREEZE_DIR)/views/marapi_ec_$(corner).lib) \
	    eco/freeze/views/

# ---------------------------------------------------------------- picture
# The final layout with the edit's cells ringed.
freeze-image: $(FREEZE)/6_final.odb
	$(MAKE) --no-print-directory layout-image IMAGE_DIR=$(FREEZE_DIR)/picture IMAGE_DATABASE=$(FREEZE)/6_final.odb \
	    IMAGE_MARK='freeze' IMAGE_MARK_LABEL='freeze ECO cells'

# ---------------------------------------------------------------- checks
FREEZE_CHECKS = CHECKS_DIR=$(FREEZE_DIR)/own_checks CHECK_DATABASE=$(FREEZE)/6_final.odb \
    CHECK_NETLIST=$(FREEZE)/6_final.v CHECK_PARASITICS=$(FREEZE_DIR)/signoff/parasitics

freeze-own-checks: $(FREEZE)/6_final.gds
	$(MAKE) --no-print-directory own-checks $(FREEZE_CHECKS)

# CI: the patched copy's lock, design and bench checks.
freeze-ci: $(FREEZE_SOURCE)/design.json
	$(FREEZE_SIGNOFF) --only lock,design,bench --out $(FREEZE_DIR)/signoff-ci

# Release 1.1's database (reused when its stamps hold), the ECO, its own
# extraction and views, its sign-off and every project check on the ECO
# database and its extraction.
signoff-freeze: $(FREEZE)/6_final.gds $(FREEZE)/1_2_yosys.v $(FREEZE_SOURCE)/design.json
	status=0; \
	$(FREEZE_SIGNOFF) --only parasitics --out $(FREEZE_DIR)/signoff-extraction || status=1; \
	$(FREEZE_VIEWS) handoff-timing VIEWS_PARASITICS=$(FREEZE_DIR)/signoff-extraction/parasitics || status=1; \
	$(FREEZE_SIGNOFF) --out $(FREEZE_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory own-checks $(FREEZE_CHECKS) || status=1; \
	exit $$status
