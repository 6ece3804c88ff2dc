# top-level testbench: make bench (Verilator), make bench-sim (the simulator of tools/sim.mk)

-include tools/sim.mk

BENCH_DIR := $(BUILD)/tb
BENCH_TOP := tlsu_tb
BENCH_LIST := tb/tlsu.f
BENCH_PERIOD := +period_ns=0.909
BENCH_THREADS ?= 3
BENCH_TIMEOUT ?= 300
BENCH_OBJCACHE ?= $(shell command -v ccache)

# one entry a run; a suffix .N adds +seed=N
BENCH_RUNS := workload transpose misses order stores fault reset_core reset_apb errors random.1 random.2 protocol

bench_plusargs = +test=$(basename $(1))$(if $(suffix $(1)), +seed=$(patsubst .%,%,$(suffix $(1))))

# the run passes when its last line of its own is BENCH PASS and nothing failed
define bench_verdict
grep -v -e '^- ' -e '^FIGURE ' -e '^$$' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(1)
endef

.PHONY: bench bench-build bench-sim

bench-build:
	mkdir -p $(BENCH_DIR)
	OBJCACHE=$(BENCH_OBJCACHE) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(BENCH_THREADS) --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -f $(BENCH_LIST) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o bench > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; echo "bench build failed, see $(BENCH_DIR)/build.log"; exit 1; }

bench: bench-build
	rm -f $(BENCH_DIR)/run.*.log
	@printf '%s\n' $(foreach run,$(BENCH_RUNS),'$(run) $(call bench_plusargs,$(run))') | \
	  xargs -P $(BENCH_THREADS) -L 1 sh -c 'timeout $(BENCH_TIMEOUT) $(BENCH_DIR)/obj/bench "$$@" $(BENCH_PERIOD) \
	    > $(BENCH_DIR)/run.$$0.log 2>&1; true'
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/run.$$run.log; \
	  if $(call bench_verdict,$$log); then echo "PASS $$run"; \
	  else echo "FAIL $$run: $$(grep -m 1 -e 'BENCH FAIL' -e 'BENCH ERROR' -e '%Error' $$log || tail -n 1 $$log)"; failed=$$((failed + 1)); fi; \
	  grep '^FIGURE ' $$log | sed "s/^/  /"; \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

bench-sim:
	@test -n '$(SIM_BENCH)' || { echo "no simulator command: tools/sim.mk is missing"; exit 1; }
	mkdir -p $(BENCH_DIR)/sim
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/sim/run.$$run.log; \
	  plusargs="+test=$${run%%.*}"; case $$run in *.*) plusargs="$$plusargs +seed=$${run#*.}";; esac; \
	  timeout $(BENCH_TIMEOUT) $(call SIM_BENCH,$(BENCH_LIST),$(BENCH_TOP),$$plusargs $(BENCH_PERIOD)) > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && $(call bench_verdict,$$log); then echo "PASS $$run"; \
	  else echo "FAIL $$run (exit $$code): $$(grep -m 1 -e 'BENCH FAIL' -e 'BENCH ERROR' -e '^ERROR' -e '%Error' $$log || tail -n 1 $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
