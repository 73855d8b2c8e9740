# ----------------------------------------------------------------
# check_floorplan.mk: floorplan and scan checks of the placed levels
# ----------------------------------------------------------------

CHECK_FLOORPLAN_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CHECK_PROJECT_DIR   := $(patsubst %/,%,$(dir $(CHECK_FLOORPLAN_DIR)))
CHECK_BUILD_DIR     ?= $(CHECK_PROJECT_DIR)/build
CHECK_BAD_CASE      := $(CHECK_PROJECT_DIR)/tests/cases/floorplan_bad

check_floorplan_run = env FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} CHECK_CONFIG=$(1) CHECK_DB=$(2) \
  openroad -no_init -no_splash -threads 4 -exit $(CHECK_FLOORPLAN_DIR)/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-pse_lane check-floorplan-pse_top test-check-floorplan

check-floorplan: check-floorplan-pse_lane check-floorplan-pse_top test-check-floorplan

# Make applies no pattern rule to a phony target, so each level has
# its own rule.
$(foreach level,pse_lane pse_top,$(eval check-floorplan-$(level): $(CHECK_BUILD_DIR)/$(level)/place.odb ; \
  $$(call check_floorplan_run,$(CHECK_PROJECT_DIR)/flow/$(level)/config.mk,$$<)))

# The bad case breaks the layer setting, a pin edge, two macro
# orientations and the notch, and each must be reported.
test-check-floorplan:
	@mkdir -p $(CHECK_BUILD_DIR)
	@if $(call check_floorplan_run,$(CHECK_BAD_CASE)/config.mk,$(CHECK_BAD_CASE)/placed.def) \
	    > $(CHECK_BUILD_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "test-check-floorplan: the bad case passed"; exit 1; \
	fi
	@for item in layer_settings pin_edge macro_orientation keepout_notch; do \
	  grep -q "^FAIL $$item " $(CHECK_BUILD_DIR)/check_floorplan_bad.log || \
	    { echo "test-check-floorplan: no FAIL $$item"; exit 1; }; \
	done
	@echo "test-check-floorplan: the bad case failed as expected"
