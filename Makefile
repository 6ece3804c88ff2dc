# top-level build; tool invocations live in tools/make.mk

ROOT := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all ci check-selftest macros part-withdrawn top-withdrawn model test signoff handoff

all: macros

# the test command of the README
test ci:
	bash scripts/ci.sh

macros: $(BUILD)/macros/macro_list.tsv

$(BUILD)/macros/macro_list.tsv: scripts/macro_list.py
	python3 scripts/macro_list.py --out $@

check-selftest:
	bash tests/selftest.sh

-include tools/make.mk
-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk
-include tests/formal/formal.mk

# the placed DEF is written by part-place alone, which make signoff does not run
part-withdrawn:
	python3 scripts/check_withdrawn.py $(PART_NETLIST) $(wildcard $(PART_RESULTS)/3_place.def) $(wildcard $(PART_FINAL)/tlsu_part.def)

top-withdrawn:
	python3 scripts/check_withdrawn.py $(TOP_NETLIST) $(TOP_PLACED_DEF) $(wildcard $(TOP_BUILD)/final/tlsu.def)

# every level from the committed files to GDS, the sign-off command on each,
# then the project's own checks; a failing verdict does not stop the others,
# and a failing hand-off step does not stop the own checks.
# The partition's sign-off runs beside the top's layout, which needs only the
# partition's views, and the top's sign-off waits for it, since it reads the
# partition's report. The top's sign-off keeps to four jobs, since at about
# 150,000 cells more of them at once outgrow the machine's memory. Both runs
# record their figures in runs/signoff.csv, which the sign-off writes only
# for a level that passes; commit the file after the run.
signoff:
	$(MAKE) --no-print-directory macros part-final part-views part-route-image
	mkdir -p $(BUILD)/so
	{ $(MAKE) --no-print-directory part-signoff SIGNOFF_RECORD=--record > $(BUILD)/so/part_full.log 2>&1; echo $$? > $(BUILD)/so/part_full.rc; } & \
	  $(MAKE) --no-print-directory top-rtl top-views top-synth top-place top-cts top-grt top-route \
	  && { $(MAKE) --no-print-directory top-final || $(MAKE) --no-print-directory top-gds; } \
	  && $(MAKE) --no-print-directory top-power top-route-image; \
	  status=$$?; wait; tail -3 $(BUILD)/so/part_full.log; exit $$status
	-signoff run signoff/tlsu.toml -j 4 --out $(BUILD)/so/top_full --record
	status=0; $(MAKE) --no-print-directory part-withdrawn top-withdrawn handoff || status=$$?; \
	  $(MAKE) --no-print-directory own-checks || status=$$?; exit $$status

# hand-off views of both levels, the map of their macros and a manifest, from a
# finished make signoff. The layout tool refuses to extract the top while the
# router has left violations, so the SPEF of both levels is the one that their
# sign-off runs extracted at each corner. Each mode's SDC is the sign-off's own
# reading of the constraints at SS in that mode, which needs no SIGNOFF_MODE and
# holds every port delay against the reference pin that the sign-off chose.
HANDOFF ?= $(BUILD)/handoff
SO_CORNERS := SS TT FF
SO_MODES := func shift
real_path = $(or $(realpath $(1)),$(1))

# ASAP7 has one set of extraction rules, so the sign-off extracts once, logs it
# under the first corner's name and writes every corner's SPEF from it
so_extraction = signoff $(call real_path,$(1)) parasitics/$(notdir $(firstword $(wildcard $(1)/parasitics/$(2).log) $(1)/parasitics/SS.log))

define handoff_level
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/$(1).gds $(2)/$(1).v $(3)/$(1).lef $(addprefix $(4)/$(1),_slow.lib _typical.lib _fast.lib) $(HANDOFF)/$(1)/
	$(foreach corner,$(SO_CORNERS),cp $(5)/parasitics/$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef &&) true
	$(foreach mode,$(SO_MODES),MODE_RUN=$(call real_path,$(5))/timing/$(mode)/SS MODE_OUT=$(HANDOFF)/$(1)/$(1)_$(mode).sdc \
	  MODE_LIBS="$(6)" MODE_NETLIST=$(HANDOFF)/$(1)/$(1).v MODE_TOP=$(1) \
	  sta -no_init -exit scripts/mode_sdc.tcl > $(7)/handoff_sdc_$(mode).log 2>&1 \
	  || { tail -5 $(7)/handoff_sdc_$(mode).log; exit 1; }; grep '^mode sdc:' $(7)/handoff_sdc_$(mode).log;)
	cp signoff/$(1).limits.toml $(HANDOFF)/$(1)/
endef

handoff: top-final-views part-final-views
	rm -rf $(HANDOFF)
	$(call handoff_level,tlsu_part,$(PART_FINAL),$(PART_FINAL),$(PART_HANDOFF_VIEWS),$(PART_SO),$(PART_LIBS),$(PART_BUILD)/logs)
	$(call handoff_level,tlsu,$(TOP_FINAL),$(TOP_FINAL),$(TOP_FINAL),$(TOP_SO),$(PART_LIBS) $(TOP_VIEWS)/tlsu_part_slow.lib,$(TOP_BUILD)/logs)
	python3 scripts/macro_map.py --top-def $(TOP_FINAL)/tlsu.def --part-def $(PART_FINAL)/tlsu_part.def \
	  --lef $(PART_MACRO_LEF) --out $(HANDOFF)/macro_map.tsv
	python3 scripts/check_macro_map.py $(HANDOFF)/macro_map.tsv
	python3 scripts/handoff_manifest.py $(HANDOFF) --out $(HANDOFF)/manifest.tsv \
	  --run "part-final $(call real_path,$(PART_FINAL))" tlsu_part/tlsu_part.gds tlsu_part/tlsu_part.v \
	  --run "part-views $(call real_path,$(PART_FINAL))" tlsu_part/tlsu_part.lef \
	  --run "part-final-views $(call real_path,$(PART_HANDOFF_VIEWS))" $(foreach view,slow typical fast,tlsu_part/tlsu_part_$(view).lib) \
	  $(foreach corner,$(SO_CORNERS),--run "$(call so_extraction,$(PART_SO),$(corner))" tlsu_part/tlsu_part_$(corner).spef) \
	  $(foreach mode,$(SO_MODES),--run "signoff $(call real_path,$(PART_SO)) timing/$(mode)/SS" tlsu_part/tlsu_part_$(mode).sdc) \
	  --run "top-final $(call real_path,$(TOP_FINAL))" tlsu/tlsu.gds tlsu/tlsu.v \
	  --run "top-final-views $(call real_path,$(TOP_FINAL))" tlsu/tlsu.lef $(foreach view,slow typical fast,tlsu/tlsu_$(view).lib) \
	  $(foreach corner,$(SO_CORNERS),--run "$(call so_extraction,$(TOP_SO),$(corner))" tlsu/tlsu_$(corner).spef) \
	  $(foreach mode,$(SO_MODES),--run "signoff $(call real_path,$(TOP_SO)) timing/$(mode)/SS" tlsu/tlsu_$(mode).sdc) \
	  --run "repository signoff" tlsu_part/tlsu_part.limits.toml tlsu/tlsu.limits.toml \
	  --run "handoff scripts/macro_map.py" macro_map.tsv
