# partition tlsu_part

PART_FILES ?= $(ROOT)/rtl/part.f
PART_THREADS ?= 8
PART_BUILD := $(BUILD)/tlsu_part
PART_SYNTH := $(PART_BUILD)/synth
PART_NETLIST := $(PART_SYNTH)/tlsu_part.v
PART_RESULTS := $(PART_BUILD)/results/asap7/tlsu_part/base
PART_SDC := $(ROOT)/constraints/tlsu_part.sdc
PART_SCRIPTS := $(ROOT)/flow/scripts
PART_CONFIG := $(ROOT)/flow/tlsu_part/config.mk
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

PART_SOURCES = $(shell sed -e 's,//.*,,' -e 's,#.*,,' $(PART_FILES) 2>/dev/null | grep -v -e '^[[:space:]]*[-+]' -e '^[[:space:]]*$$')
PART_LIBS = $(call part_corner_libs,SS)
PART_FAST_LIBS = $(call part_corner_libs,FF)
PART_TYPICAL_LIBS = $(call part_corner_libs,TT)
part_corner_libs = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_LIB)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*)) \
	$(PLATFORM_LIB)/fakeregfile_128x64.lib
PART_FINAL := $(PART_BUILD)/final
PART_MACRO_LEF := $(PART_BUILD)/macro/fakeregfile_128x64.lef

# the flow reads the synthesized netlist; -o keeps it from redoing its own synthesis
PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_BUILD) \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(PART_THREADS) \
	SYNTH_NETLIST_FILES=$(PART_NETLIST) \
	-o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc

# a stage is redone when the content of its inputs changes, not their dates,
# since a fresh checkout gives every file a new date
HASH_DIR := $(BUILD)/hash

define content_hash
$(HASH_DIR)/$(1).sha256: FORCE
	@mkdir -p $(HASH_DIR)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: part-synth part-floorplan part-place part-equiv part-equiv-placed part-check part-image part-early part-abstract
.PHONY: part-cts part-grt part-route part-final part-views part-final-views part-route-image part-signoff

part-synth: $(PART_NETLIST)

$(eval $(call content_hash,part_synth,$(PART_FILES) $(PART_SOURCES) $(ROOT)/tools/synth.tcl $(PART_SDC)))
$(PART_NETLIST): $(HASH_DIR)/part_synth.sha256
	mkdir -p $(PART_SYNTH)
	rm -rf $(PART_SYNTH)/stages
	cd $(ROOT) && gatesyn --run-record $(PART_SYNTH)/run.json tools/synth.tcl \
		tlsu_part $(PART_FILES) $(PART_SDC) $(PART_SYNTH) > $(PART_SYNTH)/synth.log 2>&1 \
		|| (tail -20 $(PART_SYNTH)/synth.log; exit 1)
	grep -E '^Note: \[FLOW-040\]|^Warning' $(PART_SYNTH)/synth.log || true

# a new netlist or constraint restarts the flow from its first step
$(eval $(call content_hash,part_sdc,$(PART_SDC)))
$(PART_RESULTS)/1_2_yosys.v: $(PART_NETLIST) $(HASH_DIR)/part_sdc.sha256
	mkdir -p $(PART_RESULTS)
	rm -f $(PART_RESULTS)/1_synth.* $(PART_RESULTS)/2_* $(PART_RESULTS)/3_*
	cp $(PART_NETLIST) $@
	cp $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc

$(eval $(call content_hash,part_macro,$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(PART_SCRIPTS)/macro_lef.tcl))
$(PART_MACRO_LEF): $(HASH_DIR)/part_macro.sha256
	tclsh $(PART_SCRIPTS)/macro_lef.tcl $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $@

# hook scripts that the flow's own rules do not follow
$(eval $(call content_hash,part_floorplan,$(PART_CONFIG) $(PART_SCRIPTS)/floorplan_size.tcl $(PART_SCRIPTS)/scan_swap.tcl))
$(PART_RESULTS)/floorplan.stamp: $(PART_RESULTS)/1_2_yosys.v $(PART_MACRO_LEF) $(HASH_DIR)/part_floorplan.sha256
	rm -f $(PART_RESULTS)/2_1_floorplan.odb
	touch $@

$(eval $(call content_hash,part_pdn,$(PART_SCRIPTS)/pdn_m6.tcl))
$(PART_RESULTS)/pdn.stamp: $(PART_RESULTS)/floorplan.stamp $(HASH_DIR)/part_pdn.sha256
	rm -f $(PART_RESULTS)/2_4_floorplan_pdn.odb
	touch $@

$(eval $(call content_hash,part_place,$(PART_SCRIPTS)/scan_stitch.tcl))
$(PART_RESULTS)/place.stamp: $(PART_RESULTS)/pdn.stamp $(HASH_DIR)/part_place.sha256
	rm -f $(PART_RESULTS)/3_3_place_gp.odb
	touch $@

$(eval $(call content_hash,part_cts,$(PART_SCRIPTS)/set_rc.tcl $(PART_SCRIPTS)/cts_detach_macros.tcl $(PART_SCRIPTS)/cts_repair.tcl))
$(PART_RESULTS)/cts.stamp: $(PART_RESULTS)/place.stamp $(HASH_DIR)/part_cts.sha256
	rm -f $(PART_RESULTS)/4_1_cts.odb
	touch $@

$(eval $(call content_hash,part_route,$(PART_SCRIPTS)/global_route_layers.tcl $(PART_SCRIPTS)/global_route_again.tcl))
$(PART_RESULTS)/route.stamp: $(PART_RESULTS)/cts.stamp $(HASH_DIR)/part_route.sha256
	rm -f $(PART_RESULTS)/5_1_grt.odb
	touch $@

# DEF, netlist and figures of a saved stage, timed at the slow and fast corners
part_stage_def = cd $(PART_RESULTS) && DESIGN_STAGE=$(1) LIB_FILES="$(PART_LIBS)" FAST_LIB_FILES="$(PART_FAST_LIBS)" PART_SDC=$(PART_SDC) \
	laypnr -threads $(PART_THREADS) -exit $(PART_SCRIPTS)/write_def.tcl > $(PART_BUILD)/logs/write_def_$(1).log 2>&1 \
	|| (tail -20 $(PART_BUILD)/logs/write_def_$(1).log; exit 1); \
	grep -E '^placed:' $(PART_BUILD)/logs/write_def_$(1).log

part-floorplan: $(PART_RESULTS)/pdn.stamp
	$(PART_ORFS) $(PART_RESULTS)/2_floorplan.odb $(PART_RESULTS)/2_floorplan.sdc
	cd $(PART_RESULTS) && DESIGN_STAGE=2_floorplan LIB_FILES="$(PART_LIBS)" \
		laypnr -exit $(PART_SCRIPTS)/write_def.tcl > $(PART_BUILD)/logs/write_def_floorplan.log 2>&1

part-place: $(PART_RESULTS)/place.stamp
	$(PART_ORFS) $(PART_RESULTS)/3_place.odb $(PART_RESULTS)/3_place.sdc
	cd $(PART_RESULTS) && DESIGN_STAGE=3_place LIB_FILES="$(PART_LIBS)" \
		laypnr -exit $(PART_SCRIPTS)/write_def.tcl > $(PART_BUILD)/logs/write_def_place.log 2>&1
	grep -E '^placed:' $(PART_BUILD)/logs/write_def_place.log
	$(MAKE) --no-print-directory part-abstract

part-cts: $(PART_RESULTS)/cts.stamp
	$(PART_ORFS) $(PART_RESULTS)/4_cts.odb $(PART_RESULTS)/4_cts.sdc
	grep -E '^cts:' $(PART_BUILD)/logs/asap7/tlsu_part/base/4_1_cts.log
	$(call part_stage_def,4_cts)

# global route alone, to judge congestion and timing before detailed routing
part-grt: $(PART_RESULTS)/route.stamp
	$(PART_ORFS) $(PART_RESULTS)/5_1_grt.odb
	grep -A 10 'Final congestion report' $(PART_BUILD)/logs/asap7/tlsu_part/base/5_1_grt.log | grep '^Total' | tail -1
	$(call part_stage_def,5_1_grt)

# detailed route, the repair on extracted wires and the fillers
part-route: $(PART_RESULTS)/route.stamp
	$(PART_ORFS) $(PART_RESULTS)/5_2_route.odb
	grep -E 'DRT-0199|DRT-99' $(PART_BUILD)/logs/asap7/tlsu_part/base/5_2_route.log | tail -2
	$(MAKE) --no-print-directory $(PART_RESULTS)/eco.stamp
	$(PART_ORFS) $(PART_RESULTS)/5_route.odb $(PART_RESULTS)/5_route.sdc
	$(call part_stage_def,5_route)

# the router's output stays as 5_2_route_pre_eco.odb
$(eval $(call content_hash,part_eco,$(PART_SCRIPTS)/route_eco.tcl))
$(PART_RESULTS)/eco.stamp: $(PART_RESULTS)/5_2_route.odb $(HASH_DIR)/part_eco.sha256
	$(PART_ORFS) run RUN_SCRIPT=$(PART_SCRIPTS)/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco > /dev/null
	grep -E '^eco:|DRT-0199' $(PART_BUILD)/logs/asap7/tlsu_part/base/5_2_route_eco.log | tail -4
	mv $(PART_RESULTS)/5_2_route.odb $(PART_RESULTS)/5_2_route_pre_eco.odb
	cp $(PART_RESULTS)/5_2_route_eco.odb $(PART_RESULTS)/5_2_route.odb
	touch $@

# final database, extraction, GDS merge and the hand-off files for sign-off and the top
part-final: part-route
	$(PART_ORFS) finish
	mkdir -p $(PART_FINAL)
	cp $(PART_RESULTS)/6_final.def $(PART_FINAL)/tlsu_part.def
	cp $(PART_RESULTS)/6_final.gds $(PART_FINAL)/tlsu_part.gds
	cp $(PART_RESULTS)/6_final.v $(PART_FINAL)/tlsu_part.v
	cp $(PART_RESULTS)/6_final.spef $(PART_FINAL)/tlsu_part.spef
	cp $(PART_SDC) $(PART_FINAL)/tlsu_part.sdc

# one session for each corner, since a session with several corners loaded
# writes the slow clock-to-output into every view; the clock port keeps no
# driving cell, which would be counted into every arc
part-views:
	mkdir -p $(PART_FINAL) $(PART_BUILD)/abstract
	grep -v '^set_driving_cell' $(PART_SDC) > $(PART_FINAL)/views.sdc
	$(call part_view,slow,$(PART_LIBS),$(PART_FINAL)/tlsu_part.spef,$(PART_FINAL),views_slow,1)
	$(call part_view,typical,$(PART_TYPICAL_LIBS),$(PART_FINAL)/tlsu_part.spef,$(PART_FINAL),views_typical,1)
	$(call part_view,fast,$(PART_FAST_LIBS),$(PART_FINAL)/tlsu_part.spef,$(PART_FINAL),views_fast,1)
	ABSTRACT_DB=$(PART_RESULTS)/6_final.odb ABSTRACT_LEF=$(PART_FINAL)/tlsu_part.lef \
		laypnr -exit $(PART_SCRIPTS)/abstract_tracks.tcl > $(PART_BUILD)/logs/abstract_tracks_final.log 2>&1 \
		|| (tail -5 $(PART_BUILD)/logs/abstract_tracks_final.log; exit 1)
	grep '^abstract:' $(PART_BUILD)/logs/abstract_tracks_final.log
	python3 $(ROOT)/scripts/check_abstract.py --lef $(PART_FINAL)/tlsu_part.lef --gds $(PART_FINAL)/tlsu_part.gds --layer M5=50/0
	ln -sf ../final/tlsu_part.lef $(PART_BUILD)/abstract/tlsu_part.lef
	ln -sf ../final/tlsu_part_slow.lib $(PART_BUILD)/abstract/tlsu_part_ss.lib

define part_view
	cd $(4) && VIEW_CORNER=$(1) LIB_FILES="$(2)" VIEW_DB=$(PART_RESULTS)/6_final.odb \
		VIEW_SDC=$(PART_FINAL)/views.sdc VIEW_SPEF=$(3) VIEW_FOLDER=$(4) VIEW_ABSTRACT=$(6) \
		laypnr -threads $(PART_THREADS) -exit $(PART_SCRIPTS)/write_views.tcl > $(PART_BUILD)/logs/$(5).log 2>&1 \
		|| (tail -20 $(PART_BUILD)/logs/$(5).log; exit 1)
	grep '^views:' $(PART_BUILD)/logs/$(5).log
endef

# the hand-off views, each corner on the wires that the sign-off run extracted
# for it; the abstract stays that of part-views, on which the top was laid out
PART_SO ?= $(BUILD)/so/part_full
PART_HANDOFF_VIEWS := $(PART_BUILD)/handoff

part-final-views:
	test -f $(PART_RESULTS)/6_final.odb
	test -f $(PART_FINAL)/views.sdc
	test -f $(PART_SO)/parasitics/SS.spef -a -f $(PART_SO)/parasitics/TT.spef -a -f $(PART_SO)/parasitics/FF.spef
	mkdir -p $(PART_HANDOFF_VIEWS) $(PART_BUILD)/logs
	$(call part_view,slow,$(PART_LIBS),$(PART_SO)/parasitics/SS.spef,$(PART_HANDOFF_VIEWS),handoff_views_slow,0)
	$(call part_view,typical,$(PART_TYPICAL_LIBS),$(PART_SO)/parasitics/TT.spef,$(PART_HANDOFF_VIEWS),handoff_views_typical,0)
	$(call part_view,fast,$(PART_FAST_LIBS),$(PART_SO)/parasitics/FF.spef,$(PART_HANDOFF_VIEWS),handoff_views_fast,0)

part-route-image:
	cd $(PART_RESULTS) && IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit \
		$(PART_SCRIPTS)/save_image.tcl > $(PART_BUILD)/logs/save_image_route.log 2>&1
	cp $(PART_RESULTS)/6_final.png $(ROOT)/runs/img/tlsu_part_route.png

# the whole sign-off of the partition, one run on the machine at a time
part-signoff:
	@if pgrep -f "[s]ignoff run" > /dev/null; then echo "a sign-off run is already going"; exit 1; fi
	signoff run signoff/tlsu_part.toml -j $(PART_THREADS) --out $(BUILD)/so/part_full $(SIGNOFF_RECORD)

part-check:
	DEF_FILE=$(PART_RESULTS)/3_place.def FLOW_CONFIG=$(PART_CONFIG) \
		openroad -no_init -exit $(ROOT)/flow/checks/partition_floorplan.tcl \
		|| (echo "partition floorplan check failed"; exit 1)

part-image:
	cd $(PART_RESULTS) && IMAGE_STAGE=3_place QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit \
		$(PART_SCRIPTS)/save_image.tcl > $(PART_BUILD)/logs/save_image.log 2>&1
	cp $(PART_RESULTS)/3_place.png $(ROOT)/runs/img/tlsu_part_place.png

# equivalence: the reference and the netlists lie one folder below the job, on the real path
PART_EQ := $(or $(realpath $(BUILD)),$(BUILD))/tlsu_part/eqcheck

define part_eq_job
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/$(2).v', 'in/$(2).v.boxes']" \
		"  - ['in/$(1).v', 'in/$(2).v.boxes']" \
		"verilog_design1_top: 'tlsu_part'" \
		"verilog_design2_top: 'tlsu_part'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(PART_LIBS))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk_core']" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(PART_THREADS)" \
		"budget_wall_s: 1800" \
		"report_json: $(1).json" \
		"log_file: $(1).log" > $(PART_EQ)/$(1).yaml
endef
comma := ,

$(PART_EQ)/in/ref.v: $(PART_FILES) $(PART_SOURCES)
	mkdir -p $(PART_EQ)/in
	cd $(ROOT) && gatesyn ref --top tlsu_part $(addprefix --lib ,$(PART_LIBS)) \
		--findings $(PART_EQ)/in/ref.findings -o $@ -f $(PART_FILES)

# the stitched chains make scan_out a second function, so it leaves both sides
$(PART_EQ)/in/ref_scan.v: $(PART_FILES) $(PART_SOURCES)
	mkdir -p $(PART_EQ)/in
	cd $(ROOT) && gatesyn ref --top tlsu_part $(addprefix --lib ,$(PART_LIBS)) \
		--remove-port scan_out -o $@ -f $(PART_FILES)

part-equiv: $(PART_NETLIST) $(PART_EQ)/in/ref.v
	rm -rf $(PART_EQ)/in/stages
	cp -r $(PART_SYNTH)/stages $(PART_EQ)/in/stages
	cp $(PART_NETLIST) $(PART_EQ)/in/synth.v
	$(call part_eq_job,synth,ref)
	cd $(PART_EQ) && eqcheck --config synth.yaml

part-equiv-placed: $(PART_EQ)/in/ref_scan.v
	rm -rf $(PART_EQ)/in/stages
	cp -r $(PART_SYNTH)/stages $(PART_EQ)/in/stages
	sed -e '/^module tlsu_part/,/);/{/^ *scan_out,$$/d}' -e 's/^ output \[3:0\] scan_out;/ wire [3:0] scan_out;/' \
		$(PART_RESULTS)/3_place.v > $(PART_EQ)/in/placed.v
	$(call part_eq_job,placed,ref_scan)
	cd $(PART_EQ) && eqcheck --config placed.yaml

part-early:
	signoff run signoff/tlsu_part.toml --early $(PART_RESULTS)/3_place.def

# views for the top from the placed partition, before its clock tree; the one
# timing view is at the flow's slow corner under the name _typ, and the abstract's
# M6 blockage is cut back to the partition's own tracks
part-abstract:
	$(PART_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=
	cd $(PART_RESULTS) && ABSTRACT_DB=3_place.odb ABSTRACT_LEF=tlsu_part.lef laypnr -exit $(PART_SCRIPTS)/abstract_tracks.tcl > $(PART_BUILD)/logs/abstract_tracks.log 2>&1 \
		|| (tail -5 $(PART_BUILD)/logs/abstract_tracks.log; exit 1)
	grep '^abstract:' $(PART_BUILD)/logs/abstract_tracks.log

include $(ROOT)/tools/top.mk
