# protocol models, run outside ci

MODEL_BUILD := $(BUILD)/model
MODELS := tlsu_msg tlsu_cycle
MODEL_THREADS := 2
MODEL_TIMEOUT ?= 300

# deadlock is checked by each model's liveness property, because a finished
# program has nothing left to do and would count as stuck
MODEL_RUMUR = rumur --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off
MODEL_CC = cc -std=c11 -O2 -mcx16

# switches that bring back a rejected rule, each of which must end in an
# error
MODEL_VARIANTS := \
	tlsu_msg:early_store_start \
	tlsu_msg:fence_counts_faulted_acks \
	tlsu_msg:replay_keeps_set \
	tlsu_msg:l1d_keeps_work_at_reset \
	tlsu_msg:replay_retakes_queued_only \
	tlsu_msg:replays_in_any_order \
	tlsu_msg:core_drains_younger \
	tlsu_msg:younger_by_acceptance \
	tlsu_msg:fence_compares_base_lines \
	tlsu_msg:fence_ignores_negative_stride \
	tlsu_msg:touching_ranges_disjoint \
	tlsu_msg:fence_ignores_ranges \
	tlsu_cycle:untagged_acks \
	tlsu_cycle:set_from_input_register \
	tlsu_cycle:store_compares_line_a_only \
	tlsu_cycle:core_drains_younger \
	tlsu_cycle:early_store_start \
	tlsu_cycle:early_load_start \
	tlsu_cycle:fence_compares_base_lines \
	tlsu_cycle:fence_ignores_negative_stride \
	tlsu_cycle:touching_ranges_disjoint \
	tlsu_cycle:fence_ignores_ranges

MODEL_BINS := $(addprefix $(MODEL_BUILD)/,$(MODELS))

.PHONY: model model-variants model-tool

model-tool:
	@command -v rumur >/dev/null 2>&1 || \
	  { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }

$(MODEL_BUILD)/%.c: model/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BINS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

model: $(MODEL_BINS)
	@for m in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$m.log; \
	  echo "model: running $$m"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$m > $$log 2>&1; rc=$$?; \
	  grep -A2 "State Space Explored" $$log | tail -n 1; \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $$log; then \
	    grep -m 3 "failed\|violated\|not hit\|rror" $$log; \
	    echo "model: $$m failed (exit $$rc), see $$log" >&2; exit 1; \
	  fi; \
	done

MODEL_FAILURE := Assertion failed\|invariant .* failed\|liveness property .* violated

# the fence without ranges holds no data error, and must instead leave the
# covers of tiles that run beside older ones unreached after a full search
MODEL_COVER_VARIANTS := fence_ignores_ranges

# the check order assertions are switched off so that each run shows what
# goes wrong in memory rather than which rule was broken
model-variants: | model-tool
	@mkdir -p $(MODEL_BUILD)/variants
	@for v in $(MODEL_VARIANTS); do \
	  m=$${v%%:*}; s=$${v##*:}; base=$(MODEL_BUILD)/variants/$$m-$$s; \
	  sed -e "s/^  $$s: false;/  $$s: true;/" -e "s/^  check_order: true;/  check_order: false;/" \
	    model/$$m.m > $$base.m; \
	  grep -q "^  $$s: true;" $$base.m || { echo "model: no switch $$s in $$m" >&2; exit 1; }; \
	  $(MODEL_RUMUR) --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; rc=$$?; \
	  failure="$(MODEL_FAILURE)"; \
	  case " $(MODEL_COVER_VARIANTS) " in *" $$s "*) failure="cover .* not hit";; esac; \
	  if [ $$rc -eq 1 ] && grep -q "$$failure" $$base.log; then \
	    echo "model: $$m $$s fails as expected:"; \
	    grep -m 1 "$$failure" $$base.log; \
	  else \
	    echo "model: $$m $$s did not fail on a property (exit $$rc), see $$base.log" >&2; exit 1; \
	  fi; \
	done
