# ============================================================================
# views.mk : hand-off views of the block
# ============================================================================

VIEWS_DIR ?= $(FLOW_DIR)/../views

# The final database, netlist and GDS by default. Another run's files can be
# named on the command line, as for the checks.
VIEWS_DATABASE   ?= $(FINAL)/6_final.odb
VIEWS_NETLIST    ?= $(FINAL)/6_final.v
VIEWS_GDS        ?= $(FINAL)/6_final.gds

# Extraction of the last sign-off run and the command's copy of the layout
# that it was extracted from.
VIEWS_PARASITICS ?= $(FLOW_DIR)/../signoff/parasitics
VIEWS_LAYOUT     ?= $(VIEWS_PARASITICS)/../layout/final.odb

VIEWS_CORNERS = SS TT FF
VIEWS_MODES   = func scan_shift

VIEWS_OUT     := $(abspath $(VIEWS_DIR))
VIEWS_LEF     = $(VIEWS_OUT)/marapi_ec.lef
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/marapi_ec_$(corner).lib)
VIEWS_SDC     = $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/marapi_ec_$(mode).sdc)
VIEWS_FILES   = $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_OUT)/marapi_ec.gds \
                $(VIEWS_OUT)/marapi_ec.v $(VIEWS_OUT)/marapi_ec.pg.v \
                $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/marapi_ec_$(corner).spef) \
                $(VIEWS_SDC)

.PHONY: views views-update handoff-timing

views: $(VIEWS_FILES) $(VIEWS_OUT)/logs/models.log

# The committed LEF and Liberty, which sign-off compares with a fresh build.
views-update: views
	cp $(VIEWS_LEF) $(VIEWS_LIBERTY) views/

# ---------------------------------------------------------------- copies
$(VIEWS_OUT)/marapi_ec.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/marapi_ec.v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/marapi_ec_%.spef: $(VIEWS_PARASITICS)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------- constraints
# The port budgets refer to a register of the final layout, chosen from
# sign-off's own at SS and FF, one corner a session as in sign-off. The stem
# is MODE_CORNER.
VIEWS_REFERENCE_CORNERS = SS FF
VIEWS_REFERENCES        = $(VIEWS_OUT)/references

$(VIEWS_REFERENCES)/marapi_ec_%.tsv: $(VIEWS_NETLIST) $(VIEWS_LAYOUT) $(VIEWS_PARASITICS)/SS.spef $(VIEWS_PARASITICS)/FF.spef \
                                     $(wildcard constraints/marapi_ec_*.sdc) scripts/views/reference_registers.tcl
	@mkdir -p $(@D) $(VIEWS_OUT)/logs
	stem=$*; MARAPI_VIEWS_MODE=$${stem%_*} MARAPI_VIEWS_CORNER=$${stem##*_} \
	MARAPI_VIEWS_LAYOUT=$(abspath $(VIEWS_LAYOUT)) MARAPI_VIEWS_PARASITICS=$(abspath $(VIEWS_PARASITICS)) \
	MARAPI_VIEWS_REFERENCES=$@ MARAPI_VIEWS_WORK=$(VIEWS_OUT)/work/references_$* FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads 1 scripts/views/reference_registers.tcl > $(VIEWS_OUT)/logs/references_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_OUT)/logs/references_$*.log; exit 1; }
	@grep '^reference' $(VIEWS_OUT)/logs/references_$*.log

.PRECIOUS: $(VIEWS_REFERENCES)/marapi_ec_%.tsv

$(VIEWS_OUT)/marapi_ec_%.sdc: constraints/marapi_ec_%.sdc scripts/views/views_sdc.tcl \
                              $(foreach corner,$(VIEWS_REFERENCE_CORNERS),$(VIEWS_REFERENCES)/marapi_ec_%_$(corner).tsv)
	tclsh scripts/views/views_sdc.tcl $< $@ $(filter %.tsv,$^)

# ---------------------------------------------------------------- abstract and physical netlist
$(VIEWS_LEF) $(VIEWS_OUT)/marapi_ec.pg.v &: $(VIEWS_DATABASE) $(VIEWS_LAYOUT) scripts/views/layout_views.tcl
	@mkdir -p $(VIEWS_OUT)/logs
	MARAPI_VIEWS_DATABASE=$(abspath $(VIEWS_DATABASE)) MARAPI_VIEWS_LAYOUT=$(abspath $(VIEWS_LAYOUT)) \
	MARAPI_VIEWS_LEF=$(VIEWS_LEF) MARAPI_VIEWS_PHYSICAL_NETLIST=$(VIEWS_OUT)/marapi_ec.pg.v \
	    openroad -exit -no_init -threads 3 scripts/views/layout_views.tcl > $(VIEWS_OUT)/logs/layout.log 2>&1 \
	    || { tail -20 $(VIEWS_OUT)/logs/layout.log; exit 1; }
	@grep -E '^(lef|netlist):' $(VIEWS_OUT)/logs/layout.log

# ---------------------------------------------------------------- timing models
# One corner a session, because with several loaded every model gets the
# slow corner's clock-to-output. The model is of the first mode (func).
$(VIEWS_OUT)/marapi_ec_%.lib: $(VIEWS_NETLIST) $(VIEWS_LAYOUT) $(VIEWS_PARASITICS)/%.spef \
                              $(VIEWS_SDC) scripts/views/timing_model.tcl
	@mkdir -p $(VIEWS_OUT)/logs
	MARAPI_VIEWS_CORNER=$* MARAPI_VIEWS_NETLIST=$(abspath $(VIEWS_NETLIST)) MARAPI_VIEWS_LAYOUT=$(abspath $(VIEWS_LAYOUT)) \
	MARAPI_VIEWS_PARASITICS=$(abspath $(VIEWS_PARASITICS)) MARAPI_VIEWS_SDC="$(VIEWS_SDC)" \
	MARAPI_VIEWS_LIBERTY=$@ FLOW_HOME=$(FLOW_HOME) \
	    sta -no_splash -exit -threads 1 scripts/views/timing_model.tcl > $(VIEWS_OUT)/logs/model_$*.log 2>&1 \
	    || { grep -v 'Warning 1212' $(VIEWS_OUT)/logs/model_$*.log | tail -20; exit 1; }

# The sign-off configuration whose unread inputs have no arcs.
VIEWS_CONFIG ?= signoff/marapi_ec.toml

$(VIEWS_OUT)/logs/models.log: $(VIEWS_LIBERTY) scripts/views/check_models.py $(VIEWS_CONFIG)
	python3 scripts/views/check_models.py --config $(VIEWS_CONFIG) $(VIEWS_LIBERTY) > $@.new 2>&1; \
	    status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# ---------------------------------------------------------------- port timing of the hand-off
# The block alone, timed from the netlist, SPEF and hand-off SDC in sta, and
# from the same files with the flow's own constraints as sign-off reads them.
# Each port group's worst setup and hold slack must agree within 1 ps. One
# named register cannot sit on sign-off's own at both corners (0.69 ps off in
# run r16), and 1 ps is far below any margin that the top budgets from.
# Another SDC can be checked with HANDOFF_SDC_DIR and PORT_TIMING_DIR.
HANDOFF_SDC_DIR     ?= $(VIEWS_OUT)
PORT_TIMING_DIR     ?= $(VIEWS_OUT)/port_timing
PORT_TIMING_SIGNOFF  = $(VIEWS_OUT)/port_timing/signoff
PORT_TIMING_CORNERS  = SS FF
PORT_TIMING_RUNS     = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(PORT_TIMING_CORNERS),$(mode)_$(corner)))
PORT_TIMING_INPUTS   = $(VIEWS_PARASITICS)/SS.spef $(VIEWS_PARASITICS)/FF.spef scripts/views/port_timing.tcl

handoff-timing: $(foreach run,$(PORT_TIMING_RUNS),$(PORT_TIMING_SIGNOFF)/$(run).tsv $(PORT_TIMING_DIR)/handoff/$(run).tsv) \
                scripts/views/port_timing_table.tcl
	tclsh scripts/views/port_timing_table.tcl 1.0 $(PORT_TIMING_SIGNOFF) $(PORT_TIMING_DIR)/handoff $(PORT_TIMING_RUNS) \
	    > $(PORT_TIMING_DIR)/table.txt; status=$$?; cat $(PORT_TIMING_DIR)/table.txt; exit $$status

$(PORT_TIMING_SIGNOFF)/%.tsv: $(VIEWS_LAYOUT) $(wildcard constraints/marapi_ec_*.sdc) $(PORT_TIMING_INPUTS)
	@mkdir -p $(@D) $(VIEWS_OUT)/logs
	stem=$*; MARAPI_PORT_KIND=signoff MARAPI_PORT_MODE=$${stem%_*} MARAPI_PORT_CORNER=$${stem##*_} \
	MARAPI_VIEWS_LAYOUT=$(abspath $(VIEWS_LAYOUT)) MARAPI_VIEWS_PARASITICS=$(abspath $(VIEWS_PARASITICS)) \
	MARAPI_PORT_SLACKS=$@ MARAPI_PORT_WORK=$(VIEWS_OUT)/work/signoff_$* FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads 1 scripts/views/port_timing.tcl > $(VIEWS_OUT)/logs/port_signoff_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_OUT)/logs/port_signoff_$*.log; exit 1; }

$(PORT_TIMING_DIR)/handoff/%.tsv: $(VIEWS_NETLIST) $(foreach mode,$(VIEWS_MODES),$(HANDOFF_SDC_DIR)/marapi_ec_$(mode).sdc) \
                                  $(PORT_TIMING_INPUTS)
	@mkdir -p $(@D) $(PORT_TIMING_DIR)/logs
	stem=$*; MARAPI_PORT_KIND=handoff MARAPI_PORT_MODE=$${stem%_*} MARAPI_PORT_CORNER=$${stem##*_} \
	MARAPI_PORT_SDC=$(abspath $(HANDOFF_SDC_DIR))/marapi_ec_$${stem%_*}.sdc \
	MARAPI_VIEWS_NETLIST=$(abspath $(VIEWS_NETLIST)) MARAPI_VIEWS_PARASITICS=$(abspath $(VIEWS_PARASITICS)) \
	MARAPI_PORT_SLACKS=$@ MARAPI_PORT_WORK=$(PORT_TIMING_DIR)/work/handoff_$* FLOW_HOME=$(FLOW_HOME) \
	    sta -no_splash -exit -threads 1 scripts/views/port_timing.tcl > $(PORT_TIMING_DIR)/logs/port_handoff_$*.log 2>&1 \
	    || { tail -20 $(PORT_TIMING_DIR)/logs/port_handoff_$*.log; exit 1; }
