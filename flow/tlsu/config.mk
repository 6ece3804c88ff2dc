export DESIGN_NAME = tlsu
export DESIGN_NICKNAME = tlsu
export PLATFORM = asap7

TOP_FLOW := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

# partition abstract and the top's netlist
PART_LEF ?= $(PROJECT_ROOT)/build/tlsu_part/results/asap7/tlsu_part/base/tlsu_part.lef
PART_LIB ?= $(PROJECT_ROOT)/build/tlsu_part/results/asap7/tlsu_part/base/tlsu_part_typ.lib
TOP_NETLIST ?= $(PROJECT_ROOT)/build/tlsu/synth/tlsu.v
TOP_SDC ?= $(PROJECT_ROOT)/constraints/tlsu.sdc

export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_LIB)
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT

# floorplan
export DIE_AREA := $(shell tclsh $(TOP_FLOW)/geometry.tcl $(PART_LEF) die)
export CORE_AREA := $(shell tclsh $(TOP_FLOW)/geometry.tcl $(PART_LEF) core)
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/place_partitions.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/bumps.tcl
export BUMP_SOURCES = $(PROJECT_ROOT)/build/tlsu/power_sources.toml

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
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW)/repair_place.tcl
