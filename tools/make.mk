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
PART_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(PLATFORM_LIB)/fakeregfile_128x64.lib

# the flow reads the synthesized netlist; -o keeps it from redoing its own synthesis
PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_BUILD) \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(PART_THREADS) \
	SYNTH_NETLIST_FILES=$(PART_NETLIST) \
	-o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc

.PHONY: part-synth part-floorplan part-place part-eqcheck part-eqcheck-placed part-check part-image part-early part-abstract

part-synth: $(PART_NETLIST)

$(PART_NETLIST): $(PART_FILES) $(PART_SOURCES) $(ROOT)/tools/synth.tcl $(PART_SDC)
	mkdir -p $(PART_SYNTH)
	rm -rf $(PART_SYNTH)/stages
	cd $(ROOT) && gatesyn --run-record $(PART_SYNTH)/run.json tools/synth.tcl \
		tlsu_part $(PART_FILES) $(PART_SDC) $(PART_SYNTH) > $(PART_SYNTH)/synth.log 2>&1 \
		|| (tail -20 $(PART_SYNTH)/synth.log; exit 1)
	grep -E '^Note: \[FLOW-040\]|^Warning' $(PART_SYNTH)/synth.log || true

# a new netlist or constraint restarts the flow from its first step
$(PART_RESULTS)/1_2_yosys.v: $(PART_NETLIST) $(PART_SDC)
	mkdir -p $(PART_RESULTS)
	rm -f $(PART_RESULTS)/1_synth.* $(PART_RESULTS)/2_* $(PART_RESULTS)/3_*
	cp $(PART_NETLIST) $@
	cp $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc

# hook scripts that the flow's own rules do not follow
$(PART_RESULTS)/floorplan.stamp: $(PART_RESULTS)/1_2_yosys.v $(PART_CONFIG) \
		$(PART_SCRIPTS)/floorplan_size.tcl $(PART_SCRIPTS)/scan_swap.tcl
	rm -f $(PART_RESULTS)/2_1_floorplan.odb
	touch $@

$(PART_RESULTS)/pdn.stamp: $(PART_RESULTS)/floorplan.stamp $(PART_SCRIPTS)/pdn_m6.tcl
	rm -f $(PART_RESULTS)/2_4_floorplan_pdn.odb
	touch $@

$(PART_RESULTS)/place.stamp: $(PART_RESULTS)/pdn.stamp $(PART_SCRIPTS)/scan_stitch.tcl
	rm -f $(PART_RESULTS)/3_3_place_gp.odb
	touch $@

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

part-check:
	DEF_FILE=$(PART_RESULTS)/3_place.def FLOW_CONFIG=$(PART_CONFIG) \
		openroad -no_init -exit $(ROOT)/flow/checks/partition_floorplan.tcl \
		|| (echo "partition floorplan check failed"; exit 1)

part-image:
	cd $(PART_RESULTS) && QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit \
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

part-eqcheck: $(PART_NETLIST) $(PART_EQ)/in/ref.v
	rm -rf $(PART_EQ)/in/stages
	cp -r $(PART_SYNTH)/stages $(PART_EQ)/in/stages
	cp $(PART_NETLIST) $(PART_EQ)/in/synth.v
	$(call part_eq_job,synth,ref)
	cd $(PART_EQ) && eqcheck --config synth.yaml

part-eqcheck-placed: $(PART_EQ)/in/ref_scan.v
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
	$(PART_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place
	cd $(PART_RESULTS) && laypnr -exit $(PART_SCRIPTS)/abstract_tracks.tcl > $(PART_BUILD)/logs/abstract_tracks.log 2>&1 \
		|| (tail -5 $(PART_BUILD)/logs/abstract_tracks.log; exit 1)
	grep '^abstract:' $(PART_BUILD)/logs/abstract_tracks.log

include $(ROOT)/tools/top.mk
