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

part-withdrawn:
	python3 scripts/check_withdrawn.py $(PART_NETLIST) $(PART_RESULTS)/3_place.def $(wildcard $(PART_FINAL)/tlsu_part.def)

top-withdrawn:
	python3 scripts/check_withdrawn.py $(TOP_NETLIST) $(TOP_PLACED_DEF) $(wildcard $(TOP_BUILD)/final/tlsu.def)

# every level from the committed files to GDS, the sign-off command on each,
# then the project's own checks; a failing verdict does not stop the others.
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
	$(MAKE) --no-print-directory part-withdrawn top-withdrawn handoff
	$(MAKE) --no-print-directory own-checks

# hand-off views of both levels and the map of their macros, from a finished
# make signoff; the layout tool refuses to extract the top while the router has
# left violations, so the top's SPEF is the one that the sign-off run extracted
HANDOFF ?= $(BUILD)/handoff

handoff: top-final-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/tlsu_part $(HANDOFF)/tlsu
	cp $(addprefix $(PART_FINAL)/tlsu_part,.gds .lef _slow.lib _typical.lib _fast.lib .v .spef .sdc) $(HANDOFF)/tlsu_part/
	cp $(addprefix $(TOP_FINAL)/tlsu,.gds .lef _slow.lib _typical.lib _fast.lib .v) $(HANDOFF)/tlsu/
	cp $(TOP_SPEF) $(HANDOFF)/tlsu/tlsu.spef
	cp $(TOP_SDC) $(HANDOFF)/tlsu/tlsu.sdc
	python3 scripts/macro_map.py --top-def $(TOP_FINAL)/tlsu.def --part-def $(PART_FINAL)/tlsu_part.def \
	  --lef $(PART_MACRO_LEF) --out $(HANDOFF)/macro_map.tsv
	python3 scripts/check_macro_map.py $(HANDOFF)/macro_map.tsv
