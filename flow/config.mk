# ============================================================================
# config.mk : ORFS settings of marapi_ec on ASAP7
# ============================================================================

MARAPI_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
MARAPI_FLOW := $(MARAPI_ROOT)/flow

export PLATFORM        = asap7
export DESIGN_NAME     = marapi_ec
export DESIGN_NICKNAME = marapi_ec

# ---------------------------------------------------------------- sources
# Expanded once: a recursive variable would start Python at every use.
ifndef MARAPI_RTL
MARAPI_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MARAPI_ROOT)/design.json)
endif

export VERILOG_FILES       = $(addprefix $(MARAPI_ROOT)/,$(MARAPI_RTL))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(MARAPI_ROOT)/constraints/marapi_ec_func.sdc

# ORFS clears SDC_FILE after synthesis, and the tree step reads it again.
export MARAPI_SDC = $(SDC_FILE)

# The flow times shift paths in the functional SDC with scan_en free.
export MARAPI_SCAN_EN_FREE = 1

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# ---------------------------------------------------------------- libraries
# LVT is named first, so flip-flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------- synthesis
# The stock adder map (FAx1, HAxp5) is slow at this clock, and the generic
# ABC pass inside synth adds nothing before the flow's own mapping.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 976.5625

# Each unit is mapped on its own and keeps its name, so placement and
# timing can be read by unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ---------------------------------------------------------------- floorplan
# Outline from synthesis (make outline): 7,023 um2 of cells and 6 x 2,793
# um2 of macros at 52% of the core, 1.3 wide to 1 high, in whole sites and
# rows. It is frozen at RTL freeze.
MARAPI_CORE_WIDTH  ?= 243.972
MARAPI_CORE_HEIGHT ?= 187.65
MARAPI_CORE_MARGIN  = 2.16

export DIE_AREA  = 0 0 \
                   $(shell echo "$(MARAPI_CORE_WIDTH) + 2 * $(MARAPI_CORE_MARGIN)" | bc) \
                   $(shell echo "$(MARAPI_CORE_HEIGHT) + 2 * $(MARAPI_CORE_MARGIN)" | bc)
export CORE_AREA = $(MARAPI_CORE_MARGIN) $(MARAPI_CORE_MARGIN) \
                   $(shell echo "$(MARAPI_CORE_WIDTH) + $(MARAPI_CORE_MARGIN)" | bc) \
                   $(shell echo "$(MARAPI_CORE_HEIGHT) + $(MARAPI_CORE_MARGIN)" | bc)

export FOOTPRINT_TCL       = $(MARAPI_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(MARAPI_FLOW)/macros.tcl
export POST_FLOORPLAN_TCL  = $(MARAPI_FLOW)/scan_swap.tcl
export PDN_TCL             = $(MARAPI_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(MARAPI_FLOW)/pdn_check.tcl

# Rows are cut around every macro. The 6.48 um beside the pin edge leaves
# room for 523 pins at 0.144 um to fan out from M4 onto M3 and M5. Hard
# blockages there would strand the row-end caps outside legal rows.
export MACRO_ROWS_HALO_X = 6.48
export MACRO_ROWS_HALO_Y = 2.16

# Pitch of the chip grid, which the M8 and M9 straps and supply pins follow.
export MARAPI_CHIP_GRID_PITCH = 24.0

# ---------------------------------------------------------------- placement
# Global placement converges at an overflow of 0.1 and then spreads the cells
# over the core at the target density. At 0.40, just above the minimum of
# 0.37, run r23 placed the write-back queue and the updater's word register so
# widely that their gated clock leaves reached 408 ps at SS after routing.
export PLACE_DENSITY          = 0.50
export POST_GLOBAL_PLACE_TCL  = $(MARAPI_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(MARAPI_FLOW)/place_check.tcl

# ---------------------------------------------------------------- routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5

# ---------------------------------------------------------------- clock tree
# Large SLVT drivers and clusters of up to 30 sinks within 60 um keep the
# insertion delay from the southwest corner low. On the placed netlist of run r06,
# with placement parasitics at SS, the LVT list BUFx12f, BUFx8 and BUFx4
# reached the registers at 339 to 459 ps; this one at 265 to 370 ps.
# The SRAM clock pins are taken off the builder and hung on the register
# tree after it (clock_tree.tcl), each on a buffer of its own.
# The builder puts the clock gates on a tree of their own and balances the
# register tree against it with delay buffers before its root. On run r24,
# with the builder's default clusters of up to 4 gates over up to 168 um,
# that tree reached the gates' clock pins at 228 ps on average (placement
# parasitics, SS), seven BUFx16f (about 111 ps) went before the register
# tree's root, and the project's clock report read 371.4 ps of insertion
# against 350. In the tree trials on r24's placement (run record r25,
# section 2), clusters of up to 10 gates within 60 um took the gates'
# clock pins to 195 ps on average, and the sinks after clock_tree.tcl's
# balancing lay from 281 to 310 ps, against 316 to 353 ps. Two ways to do
# without the gates' tree failed there: removing the builder's delay
# buffers, and -no_insertion_delay with each late gate fed from an
# earlier net through a tap buffer. Either left the gated registers 80 ps
# or more behind the free ones, and feeding the gates from earlier nets
# loaded those nets until the free registers' median rose by 28 to 190 ps.
export CTS_BUF_LIST           = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE       = 30
export CTS_CLUSTER_DIAMETER   = 60
export CTS_GATE_CLUSTER_SIZE     = 10
export CTS_GATE_CLUSTER_DIAMETER = 60
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                                -macro_clustering_size $(CTS_GATE_CLUSTER_SIZE) \
                                -macro_clustering_max_diameter $(CTS_GATE_CLUSTER_DIAMETER) \
                                -buf_list {$(CTS_BUF_LIST)}
export MARAPI_CTS_SRAM_BUFFER = BUFx12f_ASAP7_75t_SL
export MARAPI_CTS_DELAY_BUFFER = BUFx2_ASAP7_75t_SL
export MARAPI_CTS_TOLERANCE    = 8
# Clock gates are cloned until each copy's registers span at most 80 um.
# Leaf nets are split only beyond 70 um: the 76 um leaf of r08 broke the
# TT slew limit, and splitting at 50 um on the placement after commit
# 3339f4a hung far copies on the upper nets and spread the sinks from 80
# to 127 ps.
export MARAPI_CTS_LEAF_SPAN    = 70
export MARAPI_CTS_GATE_SPAN    = 80
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(MARAPI_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(MARAPI_FLOW)/cts_post.tcl

# ---------------------------------------------------------------- repair
# Sizing in the floorplan stage only. The tree and global route stages
# repair to the closure margins below.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# ---------------------------------------------------------------- closure margins
# Repair margins of the tree and global route stages (margins.tcl). On run
# r08 the flow's setup slack at global route (+0.6 ps) and after routing
# (+0.4 ps) matched the sign-off extraction's (+0.4 ps), so the setup
# margin is the project's own aim of +10 ps at SS and 2 ps for the spread
# between paths. Hold repaired to +15 ps on the flow's estimate came out at
# +7.9 ps after extraction, a gap of 7.1 ps. The hold margin covers that gap
# and the 6 ps by which hold inside a block reads worse in flat timing at
# the top level.
export MARAPI_SETUP_MARGIN  = 12
export MARAPI_HOLD_MARGIN   = 14
# Slew: on run r11 the nets that global route repaired to within 2.9 ps of
# the 320 ps limit (317 ps) reached up to 378.6 ps after extraction, 19%
# more: long nets driven by small cells (an INVx1 over 106 um, a BUFx6f to
# 67 loads). Repair aims 20% below the slew limit and 10% below the
# capacitance limit, where the largest load read 73% of its limit.
export MARAPI_SLEW_MARGIN   = 20
export MARAPI_CAP_MARGIN    = 10
export PRE_GLOBAL_ROUTE_TCL = $(MARAPI_FLOW)/margins.tcl

# ---------------------------------------------------------------- eco clock edits
# Bounds of the ECO stage's clock edits (eco_skew.tcl). Setup paths below
# the target get useful skew at the leaves. No sink may arrive later than
# the specification's 350 ps insertion delay less 4 ps, for the spread
# between the stage's timing of the edited clock nets and the extraction
# once the step below is counted; the edits keep every sink within the
# project's skew aim of 72 ps of that bound. Each delay buffer is counted as 34 ps: on run r12's
# database, routed and extracted, the BUFx2 delay buffers of this stage
# added 34.3 and 34.4 ps at the slow corner with their wires, where the
# stage's timer, with no wire on their new nets, had read 15 to 19 ps.
export MARAPI_ECO_SKEW_TARGET         = 20
export MARAPI_ECO_MAX_ARRIVAL         = 346
export MARAPI_ECO_MAX_SKEW            = 72
export MARAPI_ECO_DELAY_STEP          = 34
export MARAPI_ECO_STRONG_DELAY_BUFFER = BUFx6f_ASAP7_75t_SL
# Leaf buffers farther than this (um, Manhattan) from the centre of their
# registers move there. On run r18, 26.7 um gave 41.3 ps of clock pin slew
# at TT; on run r20, 34 um gave 64.8 ps against the limit of 60.
export MARAPI_ECO_LEAF_OFFSET         = 25

# ---------------------------------------------------------------- eco repair targets
# Cells on setup paths below MARAPI_ECO_SWAP_TARGET (ps, slow corner, the
# stage's own timing) go to their SLVT twins (eco_swap.tcl), and the
# stage's sizing and hold repairs keep MARAPI_ECO_SETUP_MARGIN of setup
# slack. On run r13 the stage's timing read the write data paths of the
# tap scheduler 10 ps better than sign-off did after routing; the targets
# cover that gap and the project's aim of +10 ps at sign-off.
export MARAPI_ECO_SWAP_TARGET  = 25
export MARAPI_ECO_SETUP_MARGIN = 25
# The hold touch-up of the routed ECO database (eco_hold.tcl) swaps cells
# for slower twins until every hold path at FF reads MARAPI_ECO_HOLD_TARGET
# (ps) on the sign-off command's extraction, and keeps no swap that leaves
# a setup path through the cell below MARAPI_ECO_HOLD_SETUP_GUARD at SS.
export MARAPI_ECO_HOLD_TARGET      = 5
export MARAPI_ECO_HOLD_SETUP_GUARD = 25

# ---------------------------------------------------------------- reports
# M8 and M9 have no resistance in the platform, which stops the IR report.
export PRE_FINAL_REPORT_TCL = $(MARAPI_FLOW)/final_pre.tcl
