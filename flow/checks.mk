# the project's own checks on the sign-off command's output: make own-checks

CHECKS_DIR := $(BUILD)/checks
-include $(ROOT)/tools/sim.mk
PART_SIGNOFF ?= $(BUILD)/so/part_full
TOP_SIGNOFF ?= $(BUILD)/so/top_full
part_signoff_dir = $(PART_SIGNOFF)
top_signoff_dir = $(TOP_SIGNOFF)

# a level is checked once a sign-off run has ended on its final layout; the command
# empties its folder when it starts, and writes report.json when it ends
signoff_ended = $(and $(wildcard $(1)/report.json),$(wildcard $(1)/layout/final.v))
CHECK_LEVELS ?= $(strip $(if $(call signoff_ended,$(PART_SIGNOFF)),part) \
  $(if $(call signoff_ended,$(TOP_SIGNOFF)),top))
missing_levels = $(filter-out $(CHECK_LEVELS),part top)

define levels_note
	@test -n '$(CHECK_LEVELS)' || { echo "no level has an ended sign-off run under $(PART_SIGNOFF) or $(TOP_SIGNOFF)"; exit 1; }
	@$(foreach level,$(missing_levels),echo "$(1): $(level) not checked, no ended sign-off run under $($(level)_signoff_dir)";)
endef

# A starting run empties its folder, so each level's files are copied first and the
# checks read the copy. The report goes in last, once the copy is whole.
define take_inputs
	@$(foreach level,$(1),$(if $(INPUTS_TAKEN),\
	  test -f $(call inputs,$(level))/report.json || { echo "FAIL $(2): no copy of the $(level) inputs"; exit 1; };,\
	  source=$($(level)_signoff_dir); copy=$(CHECKS_DIR)/inputs/$(level); \
	  test -f $$source/report.json -a -f $$source/layout/final.v || \
	    { echo "FAIL $(2): $$source holds no ended sign-off run (report.json and layout/final.v)"; exit 1; }; \
	  if ! cmp -s $$source/report.json $$copy/report.json; then \
	    rm -rf $$copy && mkdir -p $$copy/layout $$copy/parasitics && \
	    cp $$source/report.json $$copy/report.json.new && \
	    cp $$source/layout/final.v $$source/layout/final.def $$source/layout/final.odb $$copy/layout/ && \
	    cp $$source/parasitics/*.spef $$copy/parasitics/ && \
	    cmp -s $$source/report.json $$copy/report.json.new && mv $$copy/report.json.new $$copy/report.json || \
	      { echo "FAIL $(2): a sign-off run started in $$source while it was copied"; rm -rf $$copy; exit 1; }; \
	  fi;))
endef
inputs = $(CHECKS_DIR)/inputs/$(1)

# each check runs even after another has failed
OWN_CHECKS := vt-share flat-timing clock-report scan-shift xcheck model-check

.PHONY: own-checks

# the inputs are copied once, so that every check reads the same sign-off runs
own-checks:
	$(call take_inputs,$(CHECK_LEVELS),own-checks)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check CHECK_LEVELS='$(CHECK_LEVELS)' INPUTS_TAKEN=1; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "--- $$check failed"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# slvt share, at most 32% of the standard cells of each level
VT_SHARE_MAX ?= 32

.PHONY: vt-share vt-share-part vt-share-top

vt-share:
	$(call levels_note,vt-share)
	@failed=0; for level in $(CHECK_LEVELS); do \
	  $(MAKE) --no-print-directory vt-share-$$level || failed=1; \
	done; test $$failed -eq 0

vt-share-part vt-share-top: vt-share-%:
	$(call take_inputs,$*,vt-share)
	@python3 $(ROOT)/scripts/vt_share.py $(call inputs,$*)/layout/final.def --max-percent $(VT_SHARE_MAX)

# flat timing of the top over the partitions' routed netlists; the partition alone
# is timed the same way with its own constraints
FLAT_JOBS ?= 3
FLAT_TIMEOUT ?= 3600
FLAT_RUNS := func.SS func.FF shift.SS shift.FF

.PHONY: flat-timing flat-timing-part flat-timing-top

flat-timing:
	$(call levels_note,flat-timing)
	@failed=0; for level in $(CHECK_LEVELS); do \
	  $(MAKE) --no-print-directory flat-timing-$$level || failed=1; \
	done; test $$failed -eq 0

flat-timing-part flat-timing-top: flat-timing-%:
	$(call take_inputs,part $(filter top,$*),flat-timing)
	@rm -rf $(CHECKS_DIR)/flat_$* && mkdir -p $(CHECKS_DIR)/flat_$*
	@printf '%s\n' $(FLAT_RUNS) | xargs -P $(FLAT_JOBS) -I RUN sh -c 'cd $(CHECKS_DIR)/flat_$* && \
	  FLAT_MODE=$${0%.*} FLAT_CORNER=$${0#*.} FLAT_PART=$(call inputs,part) FLAT_TOP=$(if $(filter top,$*),$(call inputs,top)) \
	  FLAT_OUT=. timeout $(FLAT_TIMEOUT) sta -no_init -exit $(ROOT)/scripts/flat_timing.tcl > $$0.log 2>&1; \
	  echo $$? > $$0.status' RUN
	@failed=0; for run in $(FLAT_RUNS); do \
	  log=$(CHECKS_DIR)/flat_$*/$$run.log; \
	  grep -E '^(PASS|FAIL) flat-timing' $$log || echo "FAIL flat-timing: $$run ended without a verdict: $$(tail -n 1 $$log)"; \
	  test "$$(cat $(CHECKS_DIR)/flat_$*/$$run.status)" = 0 || failed=1; \
	done; grep -h '^flat:' $(CHECKS_DIR)/flat_$*/func.SS.log; test $$failed -eq 0

# each level's boundary by its timing view in a harness against its routed netlist
# and SPEF, and at the top the path classes over the partitions' views against the
# flat netlist; MODEL_INPUTS names a folder laid out as the copies in part/ and top/
MODEL_CORNERS := SS FF
MODEL_JOBS ?= 2
MODEL_THRESHOLD ?= 10
MODEL_TOP_VIEWS ?= $(BUILD)/tlsu/final
MODEL_INPUTS ?=
model_inputs = $(or $(MODEL_INPUTS),$(CHECKS_DIR)/inputs)/$(1)
model_sides_part = model netlist
model_sides_top = model netlist flat
model_level_part = tlsu_part
model_level_top = tlsu
model_views_part = $(PART_VIEWS)
model_views_top = $(MODEL_TOP_VIEWS)

.PHONY: model-check model-check-part model-check-top

model-check:
	$(call levels_note,model-check)
	@failed=0; for level in $(CHECK_LEVELS); do \
	  $(MAKE) --no-print-directory model-check-$$level || failed=1; \
	done; test $$failed -eq 0

model-check-part model-check-top: model-check-%:
	$(if $(MODEL_INPUTS),,$(call take_inputs,part $(filter top,$*),model-check))
	@rm -rf $(CHECKS_DIR)/model_$* && mkdir -p $(CHECKS_DIR)/model_$*
	@printf '%s\n' $(foreach side,$(model_sides_$*),$(foreach corner,$(MODEL_CORNERS),$(side).$(corner))) | \
	  xargs -P $(MODEL_JOBS) -I RUN sh -c 'cd $(CHECKS_DIR)/model_$* && side=$${0%.*} corner=$${0#*.} && \
	  view=$$(if [ $$corner = SS ]; then echo slow; else echo fast; fi) && \
	  MODEL_SIDE=$$side MODEL_LEVEL=$(model_level_$*) MODEL_CORNER=$$corner MODEL_OUT=. \
	  MODEL_NETLIST=$(call model_inputs,$*)/layout/final.v MODEL_SPEF=$(call model_inputs,$*)/parasitics/$$corner.spef \
	  MODEL_LIB=$(model_views_$*)/$(model_level_$*)_$$view.lib MODEL_PART_LIB=$(PART_VIEWS)/tlsu_part_$$view.lib \
	  MODEL_PART_NETLIST=$(call model_inputs,part)/layout/final.v \
	  MODEL_PART_SPEF=$(call model_inputs,part)/parasitics/$$corner.spef \
	  timeout $(FLAT_TIMEOUT) sta -no_init -exit $(ROOT)/scripts/model_check.tcl > $$0.log 2>&1; \
	  echo $$? > $$0.status' RUN
	@failed=0; for run in $(foreach side,$(model_sides_$*),$(foreach corner,$(MODEL_CORNERS),$(side).$(corner))); do \
	  log=$(CHECKS_DIR)/model_$*/$$run.log; \
	  if [ "$$(cat $(CHECKS_DIR)/model_$*/$$run.status)" != 0 ]; then \
	    grep -E '^FAIL model-check' $$log || echo "FAIL model-check: $$run ended without a report: $$(tail -n 1 $$log)"; \
	    failed=1; \
	  fi; \
	done; test $$failed -eq 0
	@python3 $(ROOT)/scripts/model_compare.py $(CHECKS_DIR)/model_$* --level $(model_level_$*) \
	  --corners $(MODEL_CORNERS) --threshold $(MODEL_THRESHOLD) $(if $(filter top,$*),--flat) \
	  --out $(CHECKS_DIR)/model_$*/report.txt

# clock insertion delay and port register skew at each corner; the limits are the
# sign-off command's, so this only reports
CLOCK_CORNERS := SS TT FF
PART_VIEWS ?= $(BUILD)/tlsu_part/final
clock_views_part =
clock_views_top = $(PART_VIEWS)/tlsu_part_$(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast)).lib

.PHONY: clock-report clock-report-part clock-report-top

clock-report:
	$(call levels_note,clock-report)
	@failed=0; for level in $(CHECK_LEVELS); do \
	  $(MAKE) --no-print-directory clock-report-$$level || failed=1; \
	done; test $$failed -eq 0

clock-report-part clock-report-top: clock-report-%:
	$(call take_inputs,$*,clock-report)
	@rm -rf $(CHECKS_DIR)/clock_$* && mkdir -p $(CHECKS_DIR)/clock_$*
	@printf '%s\n' $(foreach corner,$(CLOCK_CORNERS),$(corner):$(call clock_views_$*,$(corner))) | \
	  xargs -P $(FLAT_JOBS) -I RUN sh -c 'cd $(CHECKS_DIR)/clock_$* && corner=$${0%%:*} && \
	  CLOCK_CORNER=$$corner CLOCK_MACRO_LIBS=$${0#*:} CLOCK_LEVEL=$(call inputs,$*) CLOCK_OUT=. \
	  timeout $(FLAT_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit $(ROOT)/scripts/clock_report.tcl > $$corner.log 2>&1; \
	  echo $$? > $$corner.status' RUN
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  log=$(CHECKS_DIR)/clock_$*/$$corner.log; \
	  grep -E '^(clock-report|FAIL clock-report):' $$log || echo "FAIL clock-report: $$corner ended without a figure: $$(tail -n 1 $$log)"; \
	  test "$$(cat $(CHECKS_DIR)/clock_$*/$$corner.status)" = 0 || failed=1; \
	done; test $$failed -eq 0

# scan shift through every chain of a level's final netlist, with the chain lengths
# held to the stitch logs of the layouts, in the simulator of tools/sim.mk or, with
# SCAN_SIMULATOR=verilator, in Verilator
PART_STITCH_LOG ?= $(BUILD)/tlsu_part/logs/asap7/tlsu_part/base/3_3_place_gp.log
TOP_STITCH_LOG ?= $(BUILD)/tlsu/logs/asap7/tlsu/base/3_3_place_gp.log
SCAN_SIMULATOR ?= tools
SCAN_JOBS ?= 3
scan_netlists_part = $(call inputs,part)/layout/final.v
scan_netlists_top = $(call inputs,top)/layout/final.v $(call inputs,part)/layout/final.v
scan_logs_part = tlsu_part=$(PART_STITCH_LOG)
scan_logs_top = tlsu_part=$(PART_STITCH_LOG) tlsu=$(TOP_STITCH_LOG)
scan_module_part = tlsu_part
scan_module_top = tlsu

define run_scan_shift
	@test '$(SCAN_SIMULATOR)' = verilator -o -n '$(SIM_BENCH)' || \
	  { echo "FAIL scan-shift: no simulator command, tools/sim.mk is missing"; exit 1; }
	@python3 $(ROOT)/scripts/scan_shift.py $(1) --top $(2) --out $(3) --jobs $(SCAN_JOBS) $(4) \
	  $(if $(filter verilator,$(SCAN_SIMULATOR)),,--command '$(call SIM_BENCH,$(3)/files.f,scan_shift_tb,)')
endef

.PHONY: scan-shift scan-shift-part scan-shift-top scan-shift-netlist

scan-shift:
	$(call levels_note,scan-shift)
	@failed=0; for level in $(CHECK_LEVELS); do \
	  $(MAKE) --no-print-directory scan-shift-$$level || failed=1; \
	done; test $$failed -eq 0

scan-shift-part scan-shift-top: scan-shift-%:
	$(call take_inputs,part $(filter top,$*),scan-shift)
	@$(foreach log,$(scan_logs_$*),$(if $(wildcard $(lastword $(subst =, ,$(log)))),,\
	  echo "scan-shift: no stitch log at $(lastword $(subst =, ,$(log))), so its chain lengths come from the netlist alone";))
	$(call run_scan_shift,$(scan_netlists_$*),$(scan_module_$*),$(CHECKS_DIR)/scan_$*,\
	  $(foreach log,$(scan_logs_$*),$(if $(wildcard $(lastword $(subst =, ,$(log)))),--stitch-log $(log))))

# any netlist, SCAN_NETLIST, with SCAN_SIMULATE simulated in its place if given
SCAN_TOP ?= tlsu_part
SCAN_OUT ?= $(CHECKS_DIR)/scan_netlist

scan-shift-netlist:
	$(call run_scan_shift,$(SCAN_NETLIST),$(SCAN_TOP),$(SCAN_OUT),$(if $(SCAN_SIMULATE),--simulate $(SCAN_SIMULATE)))

# the top's placement over the partition's routed netlist, chains 0 to 40, with its
# netlist written from the placed DEF and the lengths held to both stitch logs
TOP_PLACED_NETLIST ?= $(TOP_BUILD)/tlsu_place.v
TOP_PLACED_STITCH_LOG ?= $(TOP_BUILD)/logs/asap7/tlsu/base/3_3_place_gp.log
PART_ROUTED_NETLIST ?= $(BUILD)/tlsu_part/final/tlsu_part.v
SCAN_PLACED_OUT ?= $(CHECKS_DIR)/scan_placed

.PHONY: scan-shift-placed

scan-shift-placed:
	@mkdir -p $(SCAN_PLACED_OUT)
	@NETLIST_LEFS="$(TOP_LEFS)" NETLIST_DEF=$(TOP_PLACED_DEF) NETLIST_OUT=$(TOP_PLACED_NETLIST) \
	  openroad -no_init -no_splash -threads 1 -exit $(ROOT)/scripts/def_netlist.tcl > $(SCAN_PLACED_OUT)/netlist.log 2>&1 \
	  && grep -q '^def-netlist:' $(SCAN_PLACED_OUT)/netlist.log \
	  || { echo "FAIL scan-shift: no netlist from $(TOP_PLACED_DEF): $$(tail -n 1 $(SCAN_PLACED_OUT)/netlist.log)"; exit 1; }
	$(call run_scan_shift,$(TOP_PLACED_NETLIST) $(PART_ROUTED_NETLIST),tlsu,$(SCAN_PLACED_OUT),\
	  --stitch-log tlsu_part=$(PART_STITCH_LOG) --stitch-log tlsu=$(TOP_PLACED_STITCH_LOG))

# four-state run of the top's RTL: no control output unknown after reset, idle and
# with a little traffic; +unknown_input drives one descriptor valid unknown
XCHECK_LIST := tb/xcheck/tlsu_xcheck.f
XCHECK_TIMEOUT ?= 600
XCHECK_PLUSARGS ?=

.PHONY: xcheck

xcheck:
	@test -n '$(SIM_BENCH)' || { echo "FAIL xcheck: no simulator command, tools/sim.mk is missing"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/xcheck
	@log=$(CHECKS_DIR)/xcheck/run.log; \
	timeout $(XCHECK_TIMEOUT) $(call SIM_BENCH,$(XCHECK_LIST),tlsu_xcheck_tb,$(XCHECK_PLUSARGS)) > $$log 2>&1; \
	code=$$?; \
	grep -e '^xcheck:' -e 'unknown control output' $$log | head -6; \
	if [ $$code -eq 0 ] && [ "$$(grep '^XCHECK ' $$log | tail -n 1)" = "XCHECK PASS" ]; then \
	  echo "PASS xcheck: no unknown control output of tlsu after reset"; \
	else \
	  echo "FAIL xcheck: exit $$code, see $$log"; exit 1; \
	fi
