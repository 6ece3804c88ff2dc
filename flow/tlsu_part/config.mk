export DESIGN_NAME = tlsu_part
export DESIGN_NICKNAME = tlsu_part
export PLATFORM = asap7

project := $(abspath $(dir $(DESIGN_CONFIG))/../..)
scripts := $(project)/flow/scripts

export SDC_FILE = $(project)/constraints/tlsu_part.sdc

# libraries, slow corner
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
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
