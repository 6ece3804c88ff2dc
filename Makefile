# top-level build; tool invocations live in tools/make.mk

ROOT := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all ci check-selftest macros part-withdrawn top-withdrawn model test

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

part-withdrawn:
	python3 scripts/check_withdrawn.py $(PART_NETLIST) $(PART_RESULTS)/3_place.def

top-withdrawn:
	python3 scripts/check_withdrawn.py $(TOP_NETLIST) $(TOP_PLACED_DEF)
