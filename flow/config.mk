# DESIGN
IQC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
IQC_FLOW = $(IQC_ROOT)/flow/iqc

export PLATFORM = asap7
export DESIGN_NAME := $(shell python3 $(IQC_ROOT)/scripts/flow_design.py top)
export DESIGN_NICKNAME = iqc
export VERILOG_FILES := $(shell python3 $(IQC_ROOT)/scripts/flow_design.py files)
export SDC_FILE ?= $(IQC_ROOT)/constraints/iqc_flow.sdc

# The SDC is in ps, so the clock period for ABC is given here and synthesis
# does not depend on the SDC.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# LVT comes first, so flops, taps, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(IQC_FLOW)/layer_rc.tcl

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) gives slow carry chains at SS, so the
# adders are left to the Kogge-Stone map and ABC.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export SYNTH_CANONICALIZE_TCL = $(IQC_FLOW)/synth_keep.tcl

# Every module keeps its boundary, so each cell carries its unit in its name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
export IQC_UTILIZATION = 0.52
export IQC_CORE_MARGIN = 2.16
export IQC_MACRO_HALO = 2.0
export IQC_MIN_TAPPED_CHANNEL = 14.0
export IQC_NARROW_CHANNEL = 6.0
export MACRO_ROWS_HALO_X = $(IQC_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(IQC_MACRO_HALO)

export PRE_FLOORPLAN_TCL = $(IQC_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(IQC_ROOT)/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(IQC_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(IQC_FLOW)/macros.tcl
export TAPCELL_TCL = $(IQC_FLOW)/tapcell.tcl
export PDN_TCL = $(IQC_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(IQC_FLOW)/global_place_post.tcl
export POST_RESIZE_TCL = $(IQC_FLOW)/supplies.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# CLOCK TREE
# Timing repair runs in the post-tree hook, after the constraints are read
# again with the tree built. SDC_FILE is gone by then, hence a name of our own.
export PRE_CTS_TCL = $(IQC_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(IQC_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export IQC_FLOW_SDC = $(IQC_ROOT)/constraints/iqc_flow.sdc

# The tree is built from the end of the clock trunk (clk_tap) and for hclk.
# The clock gate clones drive their registers with no tree behind them, and
# the leaves of free registers get one buffer more to match the gates.
# The builder's own rule on the root nets can stop timing repair after the
# tree (ODB-0445), so the tree is built without it; the trunk has its own.
export IQC_GATE_GROUP = 16
export IQC_GATE_CELL = ICGx4_ASAP7_75t_L
export IQC_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export IQC_FREE_CLOCK_CELL = BUFx4f_ASAP7_75t_L
export IQC_MACRO_CLOCK_CELL = BUFx12_ASAP7_75t_L

# Hold is repaired at the placement estimate after the tree. On the freeze
# layout, routing moved an endpoint's fast-corner hold slack by 11.1 ps at
# worst from that estimate, so the margin covers that and no more.
export HOLD_SLACK_MARGIN = 12

# The kit's RVT delay cells, freed for hold repair only.
export IQC_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 10 -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -apply_ndr none -clk_nets "clk_tap hclk"

# ROUTING
# Timing is repaired after the tree, where only scan_en paths of the flow
# constraints stay negative, so global route goes without a second repair.
export SKIP_INCREMENTAL_REPAIR = 1

# The trunk and the upper levels of the tree are routed on M6 and M7.
export PRE_GLOBAL_ROUTE_TCL = $(IQC_FLOW)/route_layers.tcl
