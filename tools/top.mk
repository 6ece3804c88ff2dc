# top level tlsu: gatesyn with the partition as a black box, laypnr on the ORFS
# stages from the floorplan to the merged GDS

TOP_THREADS := 4
TOP_BUILD ?= $(BUILD)/tlsu
TOP_CONFIG ?= $(ROOT)/flow/tlsu/config.mk
TOP_RESULTS := $(TOP_BUILD)/results/asap7/tlsu/base
TOP_NETLIST ?= $(TOP_BUILD)/synth/tlsu.v
TOP_SDC ?= $(ROOT)/constraints/tlsu.sdc
TOP_PLACED_DEF := $(TOP_BUILD)/tlsu_place.def

# partition views: the routed ones once written, else the abstract, else the
# placement-stage view; top-views copies them so that a run keeps its inputs
PART_SOURCE_BASE := $(BUILD)/tlsu_part/results/asap7/tlsu_part/base
TOP_PART_SOURCE_LEF ?= $(firstword $(wildcard $(BUILD)/tlsu_part/final/tlsu_part.lef \
  $(BUILD)/tlsu_part/abstract/tlsu_part.lef) $(PART_SOURCE_BASE)/tlsu_part.lef)
TOP_PART_SOURCE_LIB ?= $(firstword $(wildcard $(BUILD)/tlsu_part/final/tlsu_part_slow.lib \
  $(BUILD)/tlsu_part/abstract/tlsu_part_ss.lib) $(PART_SOURCE_BASE)/tlsu_part_typ.lib)
PART_FINAL_VIEWS := $(BUILD)/tlsu_part/final
TOP_VIEWS := $(TOP_BUILD)/views
TOP_PART_LEF := $(TOP_VIEWS)/tlsu_part.lef
TOP_PART_LIB := $(TOP_VIEWS)/tlsu_part_slow.lib
TOP_PART_LAYOUT_LEF := $(TOP_VIEWS)/tlsu_part_m6.lef

TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LIBS := $(foreach vt,LVT RVT, \
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(TOP_PART_LEF)

# the routed repair may put cells of failing paths on the super-low-threshold
# flavour, so the stages after it read all three: the fillers match each
# cell's implant, and the final report and the GDS merge need every cell. The
# merge's technology file names the abstracts that the floorplan read, so the
# final stage writes it again (run 33: 1,566 cells missing from the GDS).
TOP_FINAL_VT := LVT RVT SLVT

TOP_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=base \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(TOP_THREADS) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  PART_LEF=$(TOP_PART_LAYOUT_LEF) PART_LIB=$(TOP_PART_LIB) \
  PART_FAST_LIB=$(TOP_VIEWS)/tlsu_part_fast.lib PART_GDS=$(TOP_VIEWS)/tlsu_part.gds \
  BUMP_SOURCES=$(TOP_BUILD)/power_sources.toml \
  POST_GLOBAL_PLACE_SKIP_IO_TCL=$(ROOT)/tools/top_buses.tcl \
  TOP_PLACE_REPAIR_TOOL_TCL=$(ROOT)/tools/top_place_repair.tcl \
  TOP_CLOCK_TREE_TOOL_TCL=$(ROOT)/tools/top_clock_tree.tcl

.PHONY: top-rtl top-views top-synth top-equiv top-units top-cells top-place top-check top-image top-early top-route-trial
.PHONY: top-cts top-grt top-route top-route-eco top-route-more top-final top-gds top-power top-route-image top-final-views

# the fast and typical views and the GDS exist only once the partition is routed,
# which CI does not do; synthesis and the early run need the slow view alone
top-views:
	mkdir -p $(TOP_VIEWS)
	cp $(TOP_PART_SOURCE_LEF) $(TOP_PART_LEF)
	cp $(TOP_PART_SOURCE_LIB) $(TOP_PART_LIB)
	echo "$(TOP_PART_SOURCE_LEF) $(TOP_PART_SOURCE_LIB)" > $(TOP_VIEWS)/source.txt
	tclsh $(ROOT)/flow/tlsu/abstract_m6.tcl $(TOP_PART_LEF) $(TOP_PART_LAYOUT_LEF)
	$(if $(wildcard $(PART_FINAL_VIEWS)/tlsu_part.gds),cp $(PART_FINAL_VIEWS)/tlsu_part_fast.lib \
	  $(PART_FINAL_VIEWS)/tlsu_part_typical.lib $(PART_FINAL_VIEWS)/tlsu_part.gds $(TOP_VIEWS)/)

# the committed RTL of TOP_RTL_COMMIT, so that a netlist names its source
TOP_RTL_COMMIT ?= HEAD
TOP_RTL := $(TOP_BUILD)/rtl

top-rtl:
	rm -rf $(TOP_RTL) && mkdir -p $(TOP_RTL)
	git archive $(TOP_RTL_COMMIT) rtl | tar -x -C $(TOP_RTL)
	git rev-parse --short $(TOP_RTL_COMMIT) > $(TOP_RTL)/commit.txt

# slow corner, LVT and RVT, the partition by its timing view
TOP_SYNTH_OPTIONS = --top tlsu --threads $(TOP_THREADS) \
  $(foreach lib,$(TOP_LIBS),--lib $(lib)) --lib $(TOP_PART_LIB) \
  --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --dont-use 'SDF*' \
  --dont-use 'DFFHQx4*' --dont-use 'DFFLQ*' --dont-use 'DFFASRHQN*' \
  --dont-use 'DHL*' --dont-use 'DLL*' --dont-use 'ICG*' \
  --registers keep --same-polarity \
  --sdc $(TOP_SDC) --sdc-dir /opt/signoff \
  --blackbox tlsu_part -f rtl/top.f

top-synth: SHELL := /bin/bash
top-synth:
	test -f $(TOP_RTL)/commit.txt
	mkdir -p $(TOP_BUILD)/synth
	cp $(TOP_RTL)/commit.txt $(TOP_BUILD)/synth/commit.txt
	set -o pipefail; cd $(TOP_RTL) && gatesyn $(TOP_SYNTH_OPTIONS) \
	  --stages $(TOP_BUILD)/synth/stages --stat $(TOP_BUILD)/synth/cells.rpt \
	  -o $(TOP_NETLIST) 2>&1 | tee $(TOP_BUILD)/synth/synth.log

# the synthesized netlist proved against the RTL, with the partition as a box;
# two clocks, so the job leaves crossings to the sign-off's crossings check.
# The stages name the partition without its ports, so each gets the box.
TOP_EQ := $(or $(realpath $(BUILD)),$(BUILD))/tlsu/eqcheck

top-equiv:
	test -f $(TOP_RTL)/commit.txt
	rm -rf $(TOP_EQ) && mkdir -p $(TOP_EQ)/in
	cd $(TOP_RTL) && gatesyn ref --top tlsu $(addprefix --lib ,$(TOP_LIBS)) --blackbox tlsu_part \
	  --findings $(TOP_EQ)/in/ref.findings -o $(TOP_EQ)/in/ref.v -f rtl/top.f
	cp -r $(TOP_BUILD)/synth/stages $(TOP_EQ)/in/stages
	for stage in $(TOP_EQ)/in/stages/*.v; do cat $(TOP_EQ)/in/ref.v.boxes >> $$stage; done
	cp $(TOP_NETLIST) $(TOP_EQ)/in/synth.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/synth.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'tlsu'" \
	  "verilog_design2_top: 'tlsu'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(TOP_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'pclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "reset: {rst_core_n: 0, apb_presetn: 0}" \
	  "reset_cycles: 4" \
	  "hints: ['in/stages']" \
	  "threads: $(TOP_THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: synth.json" \
	  "log_file: synth.log" > $(TOP_EQ)/synth.yaml
	cd $(TOP_EQ) && eqcheck --config synth.yaml

# The same synthesis with every module kept as written, for the cells and flops
# of each unit. Kept apart, the units add up to some 1.5% more cells than the
# flat netlist, which is optimised across their borders.
TOP_UNITS := $(TOP_BUILD)/units

top-units: SHELL := /bin/bash
top-units:
	test -f $(TOP_RTL)/commit.txt
	mkdir -p $(TOP_UNITS)
	cp $(TOP_RTL)/commit.txt $(TOP_UNITS)/commit.txt
	set -o pipefail; cd $(TOP_RTL) && gatesyn $(TOP_SYNTH_OPTIONS) --hierarchical \
	  --stat $(TOP_UNITS)/cells.rpt -o $(TOP_UNITS)/tlsu.v 2>&1 | tee $(TOP_UNITS)/synth.log
	set -o pipefail; python3 $(ROOT)/scripts/cell_counts.py units $(TOP_UNITS)/tlsu.v --top tlsu --expand u_gen \
	  | tee $(TOP_UNITS)/units.txt

# each saved stage of the layout as DEF, then its cells by kind and by the stage
# that made them, and what the hold cells delay
TOP_STAGES := 1_synth 2_1_floorplan 2_3_floorplan_tapcell 3_1_place_gp_skip_io 3_3_place_gp \
  3_4_place_resized 3_6_place_repair_timing 4_1_cts 5_1_grt 5_2_route
TOP_CELLS := $(TOP_BUILD)/cells
TOP_CELL_LEFS := $(foreach lef,$(filter-out %tech_1x_201209.lef,$(TOP_LEFS)),--lef $(lef))

top-cells: SHELL := /bin/bash
top-cells:
	mkdir -p $(TOP_CELLS)
	$(foreach stage,$(TOP_STAGES),ODB_FILE=$(TOP_RESULTS)/$(stage).odb DEF_FILE=$(TOP_CELLS)/$(stage).def \
	  laypnr -threads $(TOP_THREADS) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(TOP_CELLS)/$(stage).log 2>&1 &&) true
	set -o pipefail; python3 $(ROOT)/scripts/cell_counts.py placed $(TOP_CELL_LEFS) \
	  $(foreach stage,$(TOP_STAGES),--stage $(stage)=$(TOP_CELLS)/$(stage).def) | tee $(TOP_CELLS)/placed.txt
	set -o pipefail; python3 $(ROOT)/scripts/cell_counts.py hold $(TOP_CELLS)/5_1_grt.def $(TOP_CELL_LEFS) \
	  --earlier 4_1_cts=$(TOP_CELLS)/4_1_cts.def | tee $(TOP_CELLS)/hold.txt
	set -o pipefail; $(foreach names,load_slew wire rebuffer,python3 $(ROOT)/scripts/cell_counts.py buffers \
	  $(TOP_CELLS)/5_1_grt.def $(TOP_CELL_LEFS) --names '$(names)[0-9]' | tee $(TOP_CELLS)/$(names).txt &&) true

# floorplan, partitions, grid, pins and placement
top-place:
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_* $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc \
	  $(TOP_RESULTS)/3_6_place_repair_timing.odb
	ODB_FILE=$(TOP_RESULTS)/3_6_place_repair_timing.odb DEF_FILE=$(TOP_PLACED_DEF) \
	  laypnr -threads $(TOP_THREADS) -exit $(FLOW_HOME)/scripts/write_def.tcl

# clock tree, global route with its repair, detailed route and fill, then the
# merged GDS and the DEF for sign-off
top-cts:
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_RESULTS)/4_cts.odb
	grep -E '^(cts|Warning|Error)|clk_core.*latency|slack' $(TOP_BUILD)/logs/asap7/tlsu/base/4_1_cts.log | tail -30

top-grt:
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_RESULTS)/5_1_grt.odb
	grep -A 12 'Final congestion report' $(TOP_BUILD)/logs/asap7/tlsu/base/5_1_grt.log | tail -12

# detailed route, then the repair on extracted wires (the router's output stays
# as 5_2_route_pre_eco.odb), then the fillers
top-route:
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_RESULTS)/5_2_route.odb
	grep -E 'Number of violations|DRT-0198' $(TOP_BUILD)/logs/asap7/tlsu/base/5_2_route.log | tail -3
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc \
	  run RUN_SCRIPT=$(PART_SCRIPTS)/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco > /dev/null
	grep -E '^eco:|DRT-0199' $(TOP_BUILD)/logs/asap7/tlsu/base/5_2_route_eco.log | tail -4
	mv $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_eco.odb
	cp $(TOP_RESULTS)/5_2_route_eco.odb $(TOP_RESULTS)/5_2_route.odb
	$(top_route_edges)
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc -o $(TOP_RESULTS)/5_2_route.odb \
	  -o $(TOP_RESULTS)/5_1_grt.sdc ASAP7_USE_VT="$(TOP_FINAL_VT)" $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc

# the report of the top's M2 near the partitions' rail ends, on 5_2_route.odb
# after the routed repair; it writes no database
define top_route_edges
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc -o $(TOP_RESULTS)/5_2_route.odb \
	  run RUN_SCRIPT=$(PART_SCRIPTS)/route_edges.tcl RUN_LOG_NAME_STEM=5_2_route_edges > /dev/null
	grep -E '^edges:' $(TOP_BUILD)/logs/asap7/tlsu/base/5_2_route_edges.log | cut -c1-300
endef

# the routed repair alone again, from the router's own database, then the
# fillers; the final stage follows with top-final
top-route-eco:
	test -f $(TOP_RESULTS)/5_2_route_pre_eco.odb
	cp $(TOP_RESULTS)/5_2_route_pre_eco.odb $(TOP_RESULTS)/5_2_route.odb
	rm -f $(TOP_RESULTS)/5_2_route_eco.odb $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/6_*
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc -o $(TOP_RESULTS)/5_2_route.odb \
	  run RUN_SCRIPT=$(PART_SCRIPTS)/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco > /dev/null
	grep -E '^eco:|DRT-0199' $(TOP_BUILD)/logs/asap7/tlsu/base/5_2_route_eco.log | tail -8
	cp $(TOP_RESULTS)/5_2_route_eco.odb $(TOP_RESULTS)/5_2_route.odb
	$(top_route_edges)
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc -o $(TOP_RESULTS)/5_2_route.odb \
	  -o $(TOP_RESULTS)/5_1_grt.sdc ASAP7_USE_VT="$(TOP_FINAL_VT)" $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc

# further rounds on 5_2_route.odb in place, then the fillers again
TOP_ROUTE_SECONDS ?= 2400
top-route-more:
	TOP_LIBS="$(TOP_LIBS) $(TOP_PART_LIB)" TOP_ROUTE_DB=$(TOP_RESULTS)/5_2_route.odb \
	  TOP_ROUTE_SDC=$(TOP_RESULTS)/5_1_grt.sdc TOP_ROUTE_DRC=$(TOP_BUILD)/reports/asap7/tlsu/base/5_route_drc.rpt \
	  TOP_ROUTE_SECONDS=$(TOP_ROUTE_SECONDS) PLATFORM_DIR=$(TOP_PLATFORM) \
	  laypnr -threads $(TOP_THREADS) -exit $(ROOT)/tools/top_route_more.tcl > $(TOP_BUILD)/logs/route_more.log 2>&1
	grep -E 'Number of violations|DRT-9910' $(TOP_BUILD)/logs/route_more.log | tail -2
	rm -f $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc -o $(TOP_RESULTS)/5_2_route.odb \
	  -o $(TOP_RESULTS)/5_1_grt.sdc ASAP7_USE_VT="$(TOP_FINAL_VT)" $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc

# the routed stages are taken as they stand: a checkout newer than its build
# would otherwise send the flow back to the floorplan, and the routed repair
# is not one of its stages
top-final:
	rm -f $(TOP_BUILD)/objects/asap7/tlsu/base/klayout.lyt
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc \
	  -o $(TOP_RESULTS)/5_route.odb -o $(TOP_RESULTS)/5_route.sdc ASAP7_USE_VT="$(TOP_FINAL_VT)" finish
	mkdir -p $(TOP_BUILD)/final
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final/tlsu.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final/tlsu.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final/tlsu.v

# The final report refuses to extract a layout with shorts, after it has
# written 6_final.def; this merges the GDS from that DEF all the same.
top-gds:
	rm -f $(TOP_BUILD)/objects/asap7/tlsu/base/klayout.lyt
	$(TOP_ORFS) ASAP7_USE_VT="$(TOP_FINAL_VT)" do-gds
	mkdir -p $(TOP_BUILD)/final
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final/tlsu.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final/tlsu.gds
	if [ -f $(TOP_RESULTS)/6_final.v ]; then cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final/tlsu.v; fi

# the top's abstract and one timing view for each corner, each in a session of its
# own as for the partition; the final report refuses to extract a layout with
# shorts, so each corner's wires are those that the sign-off run extracted for it
TOP_SO ?= $(BUILD)/so/top_full
TOP_FINAL := $(TOP_BUILD)/final

top-final-views:
	test -f $(TOP_RESULTS)/6_final.odb
	test -f $(TOP_SO)/parasitics/SS.spef -a -f $(TOP_SO)/parasitics/TT.spef -a -f $(TOP_SO)/parasitics/FF.spef
	mkdir -p $(TOP_FINAL) $(TOP_BUILD)/logs
	grep -v '^set_driving_cell' $(TOP_SDC) > $(TOP_FINAL)/views.sdc
	$(call top_view,slow,SS)
	$(call top_view,typical,TT)
	$(call top_view,fast,FF)

define top_view
	cd $(TOP_FINAL) && VIEW_NAME=tlsu VIEW_CORNER=$(1) VIEW_DB=$(TOP_RESULTS)/6_final.odb \
	  LIB_FILES="$(filter-out %/fakeregfile_128x64.lib,$(call part_corner_libs,$(2))) $(TOP_VIEWS)/tlsu_part_$(1).lib" \
	  VIEW_SDC=$(TOP_FINAL)/views.sdc VIEW_SPEF=$(TOP_SO)/parasitics/$(2).spef VIEW_FOLDER=$(TOP_FINAL) \
	  laypnr -threads $(TOP_THREADS) -exit $(PART_SCRIPTS)/write_views.tcl > $(TOP_BUILD)/logs/views_$(1).log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/views_$(1).log; exit 1)
	grep '^views:' $(TOP_BUILD)/logs/views_$(1).log
endef

# bump sources written by the grid step, committed for sign-off
top-power:
	cp $(TOP_BUILD)/power_sources.toml $(ROOT)/signoff/tlsu_power.toml

top-route-image:
	mkdir -p $(ROOT)/runs/img
	TOP_DEF=$(TOP_BUILD)/final/tlsu.def TOP_LEFS="$(TOP_LEFS)" TOP_IMAGE=$(TOP_BUILD)/tlsu_route_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(TOP_THREADS) -exit $(ROOT)/flow/tlsu/image.tcl
	convert $(TOP_BUILD)/tlsu_route_full.png -resize 700x -colors 32 $(ROOT)/runs/img/tlsu_route.png

# global route of the placement, before the clock tree, to judge it
top-route-trial:
	mkdir -p $(TOP_BUILD)/route_trial
	TOP_DB=$(TOP_RESULTS)/3_6_place_repair_timing.odb TOP_SDC=$(TOP_RESULTS)/3_place.sdc \
	  TOP_LIBS="$(TOP_LIBS) $(TOP_PART_LIB)" PLATFORM_DIR=$(TOP_PLATFORM) FASTROUTE_TCL=$(ROOT)/flow/tlsu/fastroute.tcl \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	  TOP_CONGESTION=$(TOP_BUILD)/route_trial/congestion.rpt TOP_TRIAL_DB=$(TOP_BUILD)/route_trial/trial.odb \
	  laypnr -threads $(TOP_THREADS) -exit $(ROOT)/flow/tlsu/route_trial.tcl > $(TOP_BUILD)/route_trial/route_trial.log 2>&1
	grep -E 'GRT-9012|GRT-0018|^Total|^wns|^tns|^bus nets' $(TOP_BUILD)/route_trial/route_trial.log
	grep -A 12 'Final congestion report' $(TOP_BUILD)/route_trial/route_trial.log

top-check:
	TOP_DEF=$(TOP_PLACED_DEF) TOP_CONFIG=$(ROOT)/flow/tlsu/config.mk TOP_LEFS="$(TOP_LEFS)" \
	  openroad -no_splash -threads $(TOP_THREADS) -exit $(ROOT)/flow/checks/top_floorplan.tcl

top-image:
	mkdir -p $(ROOT)/runs/img
	TOP_DEF=$(TOP_PLACED_DEF) TOP_LEFS="$(TOP_LEFS)" TOP_IMAGE=$(TOP_BUILD)/tlsu_place_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(TOP_THREADS) -exit $(ROOT)/flow/tlsu/image.tcl
	convert $(TOP_BUILD)/tlsu_place_full.png -resize 700x -colors 32 $(ROOT)/runs/img/tlsu_place.png

# constraints and taps on the placed DEF, before routing
top-early:
	@if pgrep -f "[s]ignoff run" > /dev/null; then echo "a sign-off run is already going"; exit 1; fi
	signoff run signoff/tlsu.toml --early $(TOP_PLACED_DEF)
