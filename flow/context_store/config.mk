STORE_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = context_store
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(STORE_REPO)/rtl/common/torgau_pkg.sv \
  $(STORE_REPO)/rtl/common/reset_sync.sv \
  $(STORE_REPO)/rtl/common/clock_gate.sv \
  $(STORE_REPO)/rtl/common/sram_64x256.sv \
  $(STORE_REPO)/rtl/common/march_engine.sv \
  $(sort $(wildcard $(STORE_REPO)/rtl/store/*.sv))
export SDC_FILE = $(STORE_REPO)/constraints/context_store.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# CORNERS
# Synthesis maps at the slow corner; repair sees both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Only the partition's typical view is written at this corner.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1111
# Adders are left to ABC, because the platform's map uses the weak HAxp5 and FAx1 cells, which
# are otherwise barred.
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT

# REPORTS
# Stage reports come from the project's own hooks, and the stock metrics take minutes a stage.
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
# Outline at 52% utilization of the placed netlist: 5,880 um2 of synthesized cells, 705 um2 more
# for the scan swap, about 630 um2 of port buffers and taps, and 12,449 um2 of SRAMs. The die is
# 1.6 times as wide as tall less 2 um, which makes the top twice as wide as tall.
export DIE_AREA = 0 0 239.058 150.660
export CORE_AREA = 1.080 1.080 237.978 149.580
export FOOTPRINT_TCL = $(STORE_REPO)/flow/scripts/context_store_pins.tcl
export MACRO_PLACEMENT_TCL = $(STORE_REPO)/flow/scripts/context_store_macros.tcl
export POST_FLOORPLAN_TCL = $(STORE_REPO)/flow/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(STORE_REPO)/flow/scripts/context_store_pdn.tcl
export POST_PDN_TCL = $(STORE_REPO)/flow/scripts/supply_checks.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(STORE_REPO)/flow/scripts/placed_checks.tcl
export POST_RESIZE_TCL = $(STORE_REPO)/flow/scripts/resize_repair.tcl

# REPAIR
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100

# CLOCK TREE
# Repair after the tree is left to the hook, which reads the SDC again so that the port delays
# follow the built tree.
# Clusters of at most 12 flops within 25 um and balanced levels narrow the spread of register
# clock arrival, which sets the hold repair of the shift paths.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 12 \
  -sink_clustering_max_diameter 25 -balance_levels
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(STORE_REPO)/flow/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(STORE_REPO)/flow/scripts/cts_repair.tcl
# Registers more than 40 um from their clock leaf get a buffer of their own (clock_leaf_reach.tcl),
# and port registers are held within 35 ps of the clock's mean (port_window.tcl), after the tree.
export CLOCK_LEAF_SPLIT = 1
export PORT_WINDOW = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(STORE_REPO)/flow/scripts/context_store_grt.tcl

# POST-ROUTE REPAIR
# Setup is repaired by sizing alone, so that every net but the hold repair's keeps its routed wire,
# and delay cells on paths that miss setup become buffers where hold has 5 ps to spare.
export ECO_SIZE_ONLY = 1
export ECO_HOLD_CELL_SPARE_PS = 5
