# Hand-off views under the level's cell name

# Include after flow/backend.mk, whose VIEWS_DIR and views-check this file uses
HANDOFF_CELL ?= mattock_cvd
RENAMED_DIR ?= $(BUILD)/views_renamed
MERGE_DIR ?= $(BUILD)/views_merge
# The two-lane block's hand-off GDS, merged with the renamed one
MERGE_GDS ?= build/views/$(TOP).gds
MERGE_BAD_CELL ?= VIA_VIA12
RENAME_BAD_DIR := $(BUILD)/views_rename_bad

.PHONY: views-rename views-rename-bad views-merge views-merge-bad views-check-renamed

# Write every view under HANDOFF_CELL, compare it with its source, and hold its LEF to the pin plan
views-rename:
	@test "$(HANDOFF_CELL)" != "$(TOP)" || { echo "views-rename: HANDOFF_CELL must differ from $(TOP)"; exit 1; }
	$(PYTHON_EXE) scripts/rename_views.py --source $(VIEWS_DIR) --out $(RENAMED_DIR) --cell $(HANDOFF_CELL) \
	    --source-cell $(TOP)
	python3 scripts/check_pin_order.py $(RENAMED_DIR)/$(HANDOFF_CELL).lef

# Alter one renamed view at a time in a scratch folder and expect the comparison to fail
# The other views are linked, so each case reads only the view it alters.
rename_bad_case = \
	rm -rf $(RENAME_BAD_DIR)/$(1); mkdir -p $(RENAME_BAD_DIR)/$(1); \
	for view in $(abspath $(RENAMED_DIR))/*; do ln -s $$view $(RENAME_BAD_DIR)/$(1)/; done; \
	rm $(RENAME_BAD_DIR)/$(1)/$(HANDOFF_CELL)$(2); \
	$(3) $(RENAMED_DIR)/$(HANDOFF_CELL)$(2) > $(RENAME_BAD_DIR)/$(1)/$(HANDOFF_CELL)$(2) \
	    || { echo "views-rename-bad: $(1) could not be written"; exit 1; }; \
	if $(PYTHON_EXE) scripts/rename_views.py --check --only $(4) --source $(VIEWS_DIR) --out $(RENAME_BAD_DIR)/$(1) \
	    --cell $(HANDOFF_CELL) --source-cell $(TOP) > $(RENAME_BAD_DIR)/$(1).log 2>&1; then \
	    echo "views-rename-bad: $(1) was not found"; exit 1; \
	fi; \
	grep -m1 'FAIL' $(RENAME_BAD_DIR)/$(1).log; \
	echo "views-rename-bad: $(1) rejected as it must be"

# Edits of the cases: one LEF pin moved by 36 nm, one Liberty value of the first timing table raised by
# 1 ps, current_design left at the old name, one coordinate of the top cell's first shape changed
move_pin = perl -pe 'if (!$$done && $$pin && /^\s+RECT\s/) { s/(RECT\s+)(\S+)(\s+\S+\s+)(\S+)/$$1 . sprintf("%.3f", $$2 + 0.036) . $$3 . sprintf("%.3f", $$4 + 0.036)/e; $$done = 1 } $$pin = 1 if /^\s+PIN\s/'
change_arc = perl -pe 'if (!$$done && $$cell && /^\s*values\s*\(\s*"/) { s/("\s*)(-?[\d.]+)/$$1 . ($$2 + 1)/e; $$done = 1 } $$cell = 1 if /^\s*cell\s*\(/'
keep_design = sed 's/^current_design .*/current_design $(TOP)/'
move_shape = perl -0777 -pe 's/(\x06\x06$(HANDOFF_CELL).*?\x10\x03)(.)/$$1 . chr(ord($$2) ^ 1)/se'

views-rename-bad:
	@test -s $(RENAMED_DIR)/$(HANDOFF_CELL).gds || { echo "views-rename-bad: run make views-rename first"; exit 1; }
	@$(call rename_bad_case,moved_pin,.lef,$(move_pin),lef)
	@$(call rename_bad_case,changed_arc,_ss.lib,$(change_arc),lib_ss)
	@$(call rename_bad_case,old_design,_ff.sdc,$(keep_design),sdc_ff)
	@$(call rename_bad_case,moved_shape,.gds,$(move_shape),gds)
	@echo "views-rename-bad: every altered view was rejected"

# Merge the two-lane block's GDS with the renamed one into one library
views-merge:
	@mkdir -p $(MERGE_DIR)
	$(PYTHON_EXE) scripts/merge_blocks.py --gds $(MERGE_GDS) --top $(TOP) \
	    --gds $(RENAMED_DIR)/$(HANDOFF_CELL).gds --top $(HANDOFF_CELL) --out $(MERGE_DIR)/blocks.gds

# The merge with one shape of a shared via cell moved, and with the block that is not renamed, must fail
views-merge-bad:
	@mkdir -p $(MERGE_DIR)
	@if $(PYTHON_EXE) scripts/merge_blocks.py --gds $(MERGE_GDS) --top $(TOP) \
	    --gds $(RENAMED_DIR)/$(HANDOFF_CELL).gds --top $(HANDOFF_CELL) --out $(MERGE_DIR)/bad.gds \
	    --move-shape $(MERGE_BAD_CELL) > $(MERGE_DIR)/bad_moved.log 2>&1; then \
	    echo "views-merge-bad: a changed $(MERGE_BAD_CELL) was not found"; exit 1; \
	fi
	@grep -E '^merge: (moved|FAIL)' $(MERGE_DIR)/bad_moved.log
	@echo "views-merge-bad: changed $(MERGE_BAD_CELL) rejected as it must be"
	@if $(PYTHON_EXE) scripts/merge_blocks.py --gds $(MERGE_GDS) --top $(TOP) --gds $(VIEWS_DIR)/$(TOP).gds --top $(TOP) \
	    --out $(MERGE_DIR)/bad.gds > $(MERGE_DIR)/bad_same_top.log 2>&1; then \
	    echo "views-merge-bad: two tops named $(TOP) were not found"; exit 1; \
	fi
	@grep -E '^merge: FAIL' $(MERGE_DIR)/bad_same_top.log
	@echo "views-merge-bad: two tops named $(TOP) rejected as they must be"

# Compare the renamed views with their source, then load them as an integrator does
views-check-renamed:
	$(PYTHON_EXE) scripts/rename_views.py --check --source $(VIEWS_DIR) --out $(RENAMED_DIR) --cell $(HANDOFF_CELL) \
	    --source-cell $(TOP)
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(RENAMED_DIR) VIEWS_CHECK_CELL=$(HANDOFF_CELL) \
	    VIEWS_CHECK_DIR=$(BUILD)/views-check-renamed
