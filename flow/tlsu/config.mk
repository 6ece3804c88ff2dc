export DESIGN_NAME = tlsu
export DESIGN_NICKNAME = tlsu
export PLATFORM = asap7

TOP_FLOW := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

# partition abstract and the top's netlist
PART_LEF ?= $(PROJECT_ROOT)/build/tlsu/views/tlsu_part_m6.lef
PART_LIB ?= $(PROJECT_ROOT)/build/tlsu/views/tlsu_part_slow.lib
PART_FAST_LIB ?= $(PROJECT_ROOT)/build/tlsu/views/tlsu_part_fast.lib
PART_GDS ?= $(PROJECT_ROOT)/build/tlsu/views/tlsu_part.gds
TOP_NETLIST ?= $(PROJECT_ROOT)/build/tlsu/synth/tlsu.v
TOP_SDC ?= $(PROJECT_ROOT)/constraints/tlsu.sdc

export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
# the flow drops SDC_FILE after synthesis, and the tree's hook reads it again
export TOP_SDC_FILE = $(TOP_SDC)
export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_LIB)
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_FAST_LIB)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/set_rc.tcl

# floorplan
export DIE_AREA := $(shell tclsh $(TOP_FLOW)/geometry.tcl $(PART_LEF) die)
export CORE_AREA := $(shell tclsh $(TOP_FLOW)/geometry.tcl $(PART_LEF) core)
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/place_partitions.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
# The partitions' taps are the RVT cell, and LVS counts a well as tapped only by
# a tap master that the top also uses, so the top takes the same cell.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/bumps.tcl
export BUMP_SOURCES ?= $(PROJECT_ROOT)/build/tlsu/power_sources.toml

# pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# routing layers, M8 and M9 for the grid alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl

# placement
export PLACE_DENSITY ?= 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/buses.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW)/repair_place.tcl

# clock tree
# The tree builder spends skew on timing unless a limit bounds it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/cts_partitions.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
# mean clock arrival at the partition's port registers behind its clock pin, at
# SS (the partition's sign-off clock report), which the branch to the partitions'
# clock pins is aligned to
export PARTITION_CLOCK_LATENCY = 330

# routing, fill and the merged layout
# Global routing keeps some overflow in the column channels, which detailed
# routing takes on, so it does not stop there.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_setup.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_repair.tcl

# routed repair, timed on extracted wires, by the partition's script
export ECO_HOLD_MARGIN = 5
export ECO_SLEW_MARGIN = 20
# hold cells taken back and capture clocks moved later on the routed wires
# (run 27, run 28); the release run (run 25) had them off
export ECO_HOLD_RECOVERY ?= 1
export ECO_HOLD_RECOVERY_SETUP = 20
export ECO_CLOCK_SKEW ?= 1
# clock gates whose enable misses setup take the low-threshold cell (run 31)
export ECO_FAST_GATES ?= 1
# after the routed repair, the cells of paths within the margin of a miss on
# the super-low-threshold cell of the same footprint, where hold allows; the
# final stage then takes the three threshold flavours (run 33)
export ECO_FAST_PATHS ?= 1
export ECO_FAST_PATH_MARGIN = 5
# port registers stay within this share of the period of their mean clock
# arrival, the sign-off's window on ASAP7, less the margin
export ECO_PORT_WINDOW_PCT = 5
# an input port that a repair left without its buffer gets one back (run 35:
# l1d_st_ack_valid[0])
export ECO_PORT_BUFFERS = 1
# M2 obstruction strips outside the partitions' east and west edges, made before
# global routing, keep the top's M2 clear of the partitions' rail ends, which
# the abstract does not show (flow/tlsu/edge_strips.tcl); a report after the
# routed repair lists any net whose M2 still comes near those edges
export EDGE_PARTITION = tlsu_part
export EDGE_STRIP_WIDTH = 0.004
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
export ADDITIONAL_GDS = $(PART_GDS)
export GDS_ALLOW_EMPTY = fake.*

# hooks that hold the layout tool's own commands, named by the make include
export TOP_PLACE_REPAIR_TOOL_TCL
export TOP_CLOCK_TREE_TOOL_TCL
