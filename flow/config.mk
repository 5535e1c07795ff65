export PLATFORM = asap7
export DESIGN_NAME = cdeq_engine
export DESIGN_NICKNAME = cdeq_engine

export BLOCK_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export BLOCK_ROOT := $(abspath $(BLOCK_FLOW_DIR)/..)

# corners and macros
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
# the typical list serves the tree stage and the ECO, which read registers'
# clock arrivals at every corner that sign-off reads, and the timing views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(BLOCK_FLOW_DIR)/session.tcl

# the fakeregfile has no layout, only an abstract
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export VERILOG_FILES = $(BLOCK_ROOT)/rtl/cdeq_pkg.sv $(filter-out %/cdeq_pkg.sv,$(sort $(wildcard $(BLOCK_ROOT)/rtl/*.sv)))
export SDC_FILE = $(BLOCK_FLOW_DIR)/cdeq_engine.flow.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 914
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(BLOCK_FLOW_DIR)/outline.tcl
# fixed at RTL freeze by make floorplan-outline
export FROZEN_OUTLINE = $(BLOCK_FLOW_DIR)/cdeq_engine.outline
export REMOVE_ABC_BUFFERS = 1
export CORE_UTILIZATION_TARGET = 46
export FOOTPRINT_TCL = $(BLOCK_FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(BLOCK_FLOW_DIR)/cdeq_engine.pins
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BLOCK_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_FLOW_DIR)/floorplan_checks.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SUPPLY_PIN_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
# Routability mode is off. The placer's default estimate (RUDY) counts the
# banks' M2 to M4 obstruction and the layer adjustment as used tracks and
# piles the fixed bank-pin nets into the gcells beside each pin edge, where
# no cell can move: it read 1.19 in every routability iteration and reverted
# each time (run 9), while global route found no overflow there. FastRoute's
# estimate (-routability_use_grt) met the target, but repair_design then
# stopped the timing-driven placement with a floating-point exception (run
# 10a). Global route is the check.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_FLOW_DIR)/detail_place_checks.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW_DIR)/grt_prepare.tcl

# repair margins for the later stages
# Run 11 repaired hold to 15 ps after the tree and was routed at 7.8 ps, so
# about 7 ps is lost from the placement estimate to extraction; 10 ps leaves
# the rest to the ECO. Its 15 ps had cost 2,986 of 3,803 hold buffers.
export HOLD_SLACK_MARGIN = 10
# Run 11 lost 27 ps of setup from the global route estimate to extraction
# (-14.7 ps before the repair there, -41.3 ps routed).
export SETUP_SLACK_MARGIN = 25
# run 6 read 68 pins over the Liberty slew limit after extraction, where
# repair at global route had seen 2: extraction reads about 15% more
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# clock tree, repaired in the hook once the port delays follow the tree
# Clustering by load alone gave leaves up to 91 um across (61 ps of clock
# slew at TT at the far end); SLVT buffers take about 40 ps off the insertion.
# Left to choose, the builder put a BUFx24 on every level. A leaf of 30
# registers within 20 um loads its buffer with about 25 fF at most (run 16),
# which a BUFx6f drives at 47 ps of slew at SS and 32 at TT, for a quarter of
# the BUFx24's internal energy; the upper levels drive 5 to 20 fF. In LVT
# the gated branches could not be balanced to the tree stage's limit (trial
# 17b).
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 20
export CTS_LEAF_BUFFER = BUFx6f_ASAP7_75t_SL
export CTS_TREE_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_BUF_LIST = $(CTS_LEAF_BUFFER) BUFx8_ASAP7_75t_SL $(CTS_TREE_BUFFER)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_TREE_BUFFER) -tree_buf $(CTS_TREE_BUFFER) \
  -sink_clustering_buffer $(CTS_LEAF_BUFFER)
export PRE_CTS_TCL = $(BLOCK_FLOW_DIR)/cts_prepare.tcl
# input pins of a macro that may take hold buffers before its clock is moved
# earlier for them, about one pin in twenty
export MACRO_HOLD_PINS = 8
# macro input hold kept above the repair margin at the tree stage, for the
# change to the global route estimate
export MACRO_HOLD_ALLOWANCE_PS = 15
# a macro's clock branch may move the other sinks of its tap net by this much
# at the slow corner
export MACRO_TAP_SHIFT_PS = 3
# clock branches are balanced to this much about the mean at every corner,
# which leaves room below the ECO's limit for the change to routed wires
export CTS_PORT_SKEW_PS = 18
# a slowed branch cell is put back when its loads' slew passes this at the
# slow corner, about 47 ps at TT before routing against the 60 ps limit
export CTS_BRANCH_SLEW_PS = 70
# extra hold on the core's input ports from the tree stage on
export FLOW_INPUT_HOLD_PS = 10
# leaves of input port registers move one level up the tree (1) or stay (0)
export INPUT_PORT_LEAD = 1
export POST_CTS_TCL = $(BLOCK_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(BLOCK_FLOW_DIR)/cdeq_engine.flow.sdc

# routed database: the ECO swaps threshold voltages on what is left below
# this hold margin or under the setup target, keeping the guard band of setup
# slack on any cell that it slows down
export ECO_HOLD_MARGIN_PS = 3
export ECO_SETUP_TARGET_PS = 20
export ECO_SETUP_GUARD_PS = 40
export ECO_MAX_SWAPS = 200
# the specification's skew limits between the two trees at cfg_bridge
export ECO_TREE_SKEW_SLOW_PS = 30
export ECO_TREE_SKEW_FAST_PS = 15
# registers on port paths within 30 ps of the mean (the specification's); the
# ECO aims at 25 ps and fails above 30
export ECO_PORT_SKEW_PS = 25
export PORT_SKEW_LIMIT_PS = 30
# a clock cell slowed for an early branch keeps its loads' slew under this at
# the slow corner, about 55 ps at TT against the 60 ps limit
export ECO_CLOCK_SLEW_PS = 80
