# the project's own checks on the sign-off command's output: make own-checks

CHECKS_DIR := $(BUILD)/checks
PART_SIGNOFF ?= $(BUILD)/so/part_full
TOP_SIGNOFF ?= $(BUILD)/signoff/tlsu
part_signoff_dir = $(PART_SIGNOFF)
top_signoff_dir = $(TOP_SIGNOFF)

# a level is checked once the sign-off command has written its final netlist
CHECK_LEVELS ?= $(strip $(if $(wildcard $(PART_SIGNOFF)/layout/final.v),part) \
  $(if $(wildcard $(TOP_SIGNOFF)/layout/final.v),top))
missing_levels = $(filter-out $(CHECK_LEVELS),part top)

define levels_note
	@test -n '$(CHECK_LEVELS)' || { echo "no level has a final layout under $(PART_SIGNOFF) or $(TOP_SIGNOFF)"; exit 1; }
	@$(foreach level,$(missing_levels),echo "$(1): $(level) not checked, no final layout under $($(level)_signoff_dir)";)
endef

.PHONY: own-checks vt-share vt-share-part vt-share-top

# slvt share, at most 32% of the standard cells of each level
VT_SHARE_MAX ?= 32

vt-share:
	$(call levels_note,vt-share)
	@failed=0; for level in $(CHECK_LEVELS); do \
	  $(MAKE) --no-print-directory vt-share-$$level || failed=1; \
	done; test $$failed -eq 0

vt-share-part vt-share-top: vt-share-%:
	@python3 $(ROOT)/scripts/vt_share.py $($*_signoff_dir)/layout/final.def --max-percent $(VT_SHARE_MAX)
