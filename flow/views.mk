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

.PHONY: views views-update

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
$(VIEWS_OUT)/marapi_ec_%.sdc: constraints/marapi_ec_%.sdc scripts/views/views_sdc.tcl
	tclsh scripts/views/views_sdc.tcl $< $@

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

$(VIEWS_OUT)/logs/models.log: $(VIEWS_LIBERTY) scripts/views/check_models.py signoff/marapi_ec.toml
	python3 scripts/views/check_models.py --config signoff/marapi_ec.toml $(VIEWS_LIBERTY) > $@.new 2>&1; \
	    status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi
