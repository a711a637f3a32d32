# ============================================================================
# Makefile : marapi_ec flow stages and checks
# ============================================================================

# Results of placement, the tree and routing depend on the thread count,
# so every stage and every recorded run uses this one.
override NUM_CORES := 12
FLOW_DIR  ?= build/flow

FLOW_HOME  ?= /opt/orfs/flow
WORK_HOME  := $(abspath $(FLOW_DIR))
RESULTS    := $(WORK_HOME)/results/asap7/marapi_ec/base
LOGS       := $(WORK_HOME)/logs/asap7/marapi_ec/base
STAMPS     := $(WORK_HOME)/stamps

# The last repairs on the routed database (flow/eco.tcl) write the flow's
# eco variant, whose finished database is the block's final one.
ECO_VARIANT := eco
ECO        := $(WORK_HOME)/results/asap7/marapi_ec/$(ECO_VARIANT)
ECO_LOGS   := $(WORK_HOME)/logs/asap7/marapi_ec/$(ECO_VARIANT)
FINAL      := $(ECO)

ifndef MARAPI_RTL
MARAPI_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
export MARAPI_RTL

include flow/source.mk

# The platform sets DONT_USE_CELLS itself, so only the command line wins.
# DFFHQx4 is barred so that flip-flops map to DFFHQN, which has a scan twin.
# Synthesis maps to LVT and RVT only. SLVT comes from timing repair, on the
# paths that need it, to stay within the leakage budget of 25% of cells.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE = $(DONT_USE_CELLS) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(WORK_HOME) --file=$(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

# ---------------------------------------------------------------- stage inputs
SYNTH_INPUTS     = design.json $(MARAPI_RTL) constraints/marapi_ec_func.sdc
FLOORPLAN_INPUTS = flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/macro_tracks.tcl flow/scan_swap.tcl \
                   flow/pdn.tcl flow/pdn_check.tcl
PLACE_INPUTS     = flow/scan_stitch.tcl flow/place_check.tcl
CTS_INPUTS       = flow/cts_pre.tcl flow/cts_post.tcl flow/clock_tree.tcl flow/scan_restitch.tcl flow/margins.tcl
ROUTE_INPUTS     = constraints/marapi_ec_func.sdc flow/margins.tcl
FINAL_INPUTS     = flow/final_pre.tcl
ECO_INPUTS       = flow/eco.tcl flow/eco_skew.tcl flow/eco_swap.tcl flow/eco_route.tcl flow/eco_hold.tcl flow/port_drivers.tcl \
                   flow/margins.tcl flow/final_pre.tcl

# Sections of flow/config.mk by their ruled titles, so that a stage reruns
# only when its own settings change.
config = $(foreach title,$(1),sed -n '/^\# -* $(title)$$/,/^\# -* /p' flow/config.mk;)

SYNTH_CONFIG     = sources libraries synthesis
FLOORPLAN_CONFIG = floorplan routing repair
PLACE_CONFIG     = placement
CTS_CONFIG       = clock.tree repair closure.margins
ROUTE_CONFIG     = routing repair closure.margins
FINAL_CONFIG     = reports
ECO_CONFIG       = routing repair closure.margins eco.clock.edits eco.repair.targets reports

# A stamp holds the checksums of a stage's inputs and settings. It is
# rewritten only when they change, so a stage reruns on content, not dates.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); $(call config,$(1)) echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route final eco outline check-floorplan early image clean FORCE
.PHONY: test ci signoff views
all: eco

FORCE:

$(STAMPS)/synth.sum: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_CONFIG),$(SYNTH_DONT_USE))
$(STAMPS)/floorplan.sum: $(RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_CONFIG),$(DONT_USE_CELLS) $(MARAPI_CORE_WIDTH) $(MARAPI_CORE_HEIGHT))
$(STAMPS)/place.sum: $(RESULTS)/2_floorplan.odb $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_CONFIG),$(DONT_USE_CELLS))
$(STAMPS)/cts.sum: $(RESULTS)/3_place.odb $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_CONFIG),$(DONT_USE_CELLS))
$(STAMPS)/route.sum: $(RESULTS)/4_cts.odb $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_CONFIG),$(DONT_USE_CELLS))
$(STAMPS)/final.sum: $(RESULTS)/5_route.odb $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_CONFIG),$(DONT_USE_CELLS))
$(STAMPS)/eco.sum: $(RESULTS)/6_final.odb $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_CONFIG),$(DONT_USE_CELLS))

# ---------------------------------------------------------------- stages
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	rm -f $(RESULTS)/clock_period.txt
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    $(RESULTS)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth
	! grep -E "STA-[0-9]+\] [a-z ]+ '.*' not found|no valid objects" $(LOGS)/1_synth.log

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-floorplan

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-place

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-cts

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-route

final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/final.sum
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-finish do-gds

# The repair, the routing and the hold touch-up of the eco variant, each in
# a session of its own (the touch-up in two: FF, then SS), then its
# finishing and GDS. The flow's run target pipes the log, so success is
# read from the files being written.
ECO_RUN = $(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" FLOW_VARIANT=$(ECO_VARIANT)
eco: $(ECO)/6_final.gds
$(ECO)/5_route.odb: $(STAMPS)/eco.sum
	rm -f $(ECO)/5_4_eco_repair.odb $(ECO)/5_4_eco.guide $(ECO)/5_5_eco_route.odb $(ECO)/5_5_eco_route.sdc \
	    $(ECO)/5_5_eco_route.spef $(ECO)/5_5_eco_hold_swaps.txt $(ECO)/5_route.odb $(ECO)/5_route.sdc
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" FLOW_VARIANT=$(ECO_VARIANT) \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco MARAPI_ECO_INPUT=../base/6_final run
	test -s $(ECO)/5_4_eco_repair.odb -a -s $(ECO)/5_4_eco_repair.sdc
	grep -E '^eco' $(ECO_LOGS)/5_4_eco.log
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route run
	test -s $(ECO)/5_5_eco_route.odb -a -s $(ECO)/5_5_eco_route.sdc
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco_hold_propose MARAPI_ECO_HOLD_PHASE=propose run
	test -s $(ECO)/5_5_eco_route.spef -a -f $(ECO)/5_5_eco_hold_swaps.txt
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco_hold_apply MARAPI_ECO_HOLD_PHASE=apply run
	test -s $(ECO)/5_route.odb -a -s $(ECO)/5_route.sdc
	grep -E '^eco_hold' $(ECO_LOGS)/5_6_eco_hold_propose.log $(ECO_LOGS)/5_6_eco_hold_apply.log
$(ECO)/6_final.gds: $(ECO)/5_route.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds

# ---------------------------------------------------------------- verification
SIGNOFF = signoff run signoff/marapi_ec.toml -j $(NUM_CORES)

# The test command of the README: the sign-off command's function checks,
# the model's own tests, the four-state reset check, the bench at T = 4 on
# the write-back queue case and the invariant proofs behind the mutant
# survivors.
test: $(SOURCE_MARK)
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(FLOW_DIR)/../signoff-test
	python3 -m unittest discover -s model -p 'test_*.py'
	bash tests/reset_xcheck/run.sh
	sh tests/taps/run.sh
	sh tests/invariants/run.sh

# Continuous integration: the tests, then the flow through placement with its
# own checks, the floorplan and scan check and the early sign-off run.
ci: test check-floorplan early

# The whole sign-off of a clean checkout, every stage rebuilt as needed.
# The views are built from a first extraction run, so that the sign-off run
# can compare the committed LEF and timing models with them.
signoff: $(FINAL)/6_final.gds
	status=0; \
	$(SIGNOFF) --only parasitics --out $(FLOW_DIR)/../signoff-extraction || status=1; \
	$(MAKE) --no-print-directory -j 4 views handoff-timing VIEWS_PARASITICS=$(FLOW_DIR)/../signoff-extraction/parasitics \
	    || status=1; \
	$(SIGNOFF) --out $(FLOW_DIR)/../signoff || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ---------------------------------------------------------------- checks
outline: $(RESULTS)/1_synth.odb
	python3 scripts/outline.py $(WORK_HOME)/reports/asap7/marapi_ec/base/synth_stat.txt

# Starting utilisation is the synthesised netlist over the frozen core, as
# for the outline and in own-checks, not the floorplan stage's sized one.
check-floorplan: $(RESULTS)/3_place.odb
	MARAPI_PLACED=$(RESULTS)/3_place.odb MARAPI_SYNTH_REPORT=$(WORK_HOME)/reports/asap7/marapi_ec/base/synth_stat.txt \
	MARAPI_CONFIG=flow/config.mk openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl

early: $(RESULTS)/3_place.odb
	signoff run signoff/marapi_ec.toml --early $(RESULTS)/3_place.odb --out $(FLOW_DIR)/early

image: $(FLOW_DIR)/3_place.png
$(FLOW_DIR)/3_place.png: $(RESULTS)/3_place.odb
	echo 'read_db $(RESULTS)/3_place.odb; write_def $(RESULTS)/3_place.def' | openroad -exit -no_init
	DEF=$(RESULTS)/3_place.def IMAGE=$@ klayout -zz -r scripts/placement_image.py

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/objects \
	       $(WORK_HOME)/reports $(STAMPS)

include flow/checks.mk
include flow/views.mk
include flow/image.mk
