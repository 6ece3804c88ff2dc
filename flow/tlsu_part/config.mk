export DESIGN_NAME = tlsu_part
export DESIGN_NICKNAME = tlsu_part
export PLATFORM = asap7

project := $(abspath $(dir $(DESIGN_CONFIG))/../..)
scripts := $(project)/flow/scripts

# the flow drops SDC_FILE after synthesis, and the tree's hook reads it again
export PART_SDC_FILE = $(project)/constraints/tlsu_part.sdc
export SDC_FILE = $(PART_SDC_FILE)

# libraries, slow and fast corners
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
# the array macro's abstract is a copy with its supply rails clear of the pins,
# made in the build folder by flow/scripts/macro_lef.tcl
export ADDITIONAL_LEFS = $(WORK_HOME)/macro/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(scripts)/set_rc.tcl
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export PRE_FLOORPLAN_TCL = $(scripts)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(scripts)/scan_swap.tcl
export IO_CONSTRAINTS = $(scripts)/pins.tcl
export MACRO_PLACEMENT_TCL = $(scripts)/macros.tcl
export TAPCELL_TCL = $(scripts)/tapcell.tcl
export PDN_TCL = $(scripts)/pdn.tcl
export POST_PDN_TCL = $(scripts)/pdn_m6.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(scripts)/scan_stitch.tcl

# clock tree
export PRE_CTS_TCL = $(scripts)/cts_detach_macros.tcl
export POST_CTS_TCL = $(scripts)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(scripts)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(scripts)/global_route_again.tcl

# routed repair, timed on extracted wires
export ECO_HOLD_MARGIN = 5
export ECO_FREE_SCAN_EN = 1
export ECO_SLEW_MARGIN = 20
