# ----------------------------------------------------------------
# views.mk: hand-off views of each level and stepping
# ----------------------------------------------------------------

VIEWS_DIR     ?= $(BUILD_DIR)/views
VIEWS_THREADS ?= 2
VIEWS_LEVELS  := pse_lane pse_top pse_top_b
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift
VIEWS_INPUTS  := eco.odb eco.gds eco.v eco.spef

# Each level's folder is emptied before it is written
ifeq ($(strip $(VIEWS_DIR)),)
  $(error views.mk: VIEWS_DIR is empty)
endif

# Stepping B is the top after its functional ECO, so it takes the
# top's settings, SDC and cell name.
views_design_pse_lane  := pse_lane
views_design_pse_top   := pse_top
views_design_pse_top_b := pse_top

views_corner_slow    := SS, 0.63 V, 100 C
views_corner_typical := TT, 0.70 V, 25 C
views_corner_fast    := FF, 0.77 V, 0 C

views_lane_note := The netlist instantiates pse_lane, whose views are in ../pse_lane.

# One OpenROAD session in the flow's environment of a level
# $(1) level, $(2) session settings, $(3) log name
views_session = cd $(PROJECT_DIR) && env TMPDIR=/tmp TERM=$${TERM:-dumb} \
  HANDOFF_DB=$(BUILD_DIR)/$(1)/eco.odb HANDOFF_SPEF=$(BUILD_DIR)/$(1)/eco.spef \
  HANDOFF_DIR=$(VIEWS_DIR)/$(1) $(2) \
  $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(views_design_$(1))/config.mk WORK_HOME=$(VIEWS_DIR)/work/$(1) \
  NUM_CORES=$(VIEWS_THREADS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/handoff_views.tcl \
  RUN_LOG_NAME_STEM=$(3)

.PHONY: views $(addprefix views-,$(VIEWS_LEVELS))

views: $(addprefix views-,$(VIEWS_LEVELS))

# ================================================================
# Views of one level
# ================================================================
# The views are written from the level's ECO stage as it stands.
# Make does not rebuild that stage from here, because a stage that
# runs for hours must not start as a side effect of the views.

$(addprefix views-,$(VIEWS_LEVELS)): views-%:
	@for input in $(VIEWS_INPUTS); do \
	  test -f $(BUILD_DIR)/$*/$$input || { \
	    echo "views.mk: $* needs $(BUILD_DIR)/$*/$$input, which does not exist"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)/$* $(VIEWS_DIR)/work/$*
	mkdir -p $(VIEWS_DIR)/$*

	for corner in $(VIEWS_CORNERS); do \
	  $(call views_session,$*,HANDOFF_TASK=liberty HANDOFF_CORNER=$$corner PSE_SDC_MODE=func,liberty_$$corner) || exit 1; \
	done

	for mode in $(VIEWS_MODES); do \
	  lef=$$(test $$mode = func && echo 1 || echo 0); \
	  $(call views_session,$*,HANDOFF_TASK=sdc HANDOFF_CORNER=slow PSE_SDC_MODE=$$mode HANDOFF_LEF=$$lef,sdc_$$mode) || exit 1; \
	done

	cp $(BUILD_DIR)/$*/eco.gds $(VIEWS_DIR)/$*/$(views_design_$*).gds
	cp $(BUILD_DIR)/$*/eco.v $(VIEWS_DIR)/$*/$(views_design_$*).v
	for corner in $(VIEWS_CORNERS); do \
	  cp $(BUILD_DIR)/$*/eco.spef $(VIEWS_DIR)/$*/$(views_design_$*)_$$corner.spef || exit 1; \
	done

	@cd $(VIEWS_DIR)/$* && for file in $(views_design_$*).gds $(views_design_$*).lef $(views_design_$*).v \
	  $(foreach corner,$(VIEWS_CORNERS),$(views_design_$*)_$(corner).lib $(views_design_$*)_$(corner).spef) \
	  $(foreach mode,$(VIEWS_MODES),$(views_design_$*)_$(mode).sdc); do \
	  test -s $$file || { echo "views.mk: $* wrote no $$file"; exit 1; }; \
	done

	@{ \
	  echo "Hand-off views of $*, cell $(views_design_$*)"; \
	  echo "Source: the ECO stage of $* (eco.odb, eco.gds, eco.v, eco.spef)"; \
	  echo "Checkout: $$(git -C $(PROJECT_DIR) describe --always --dirty 2>/dev/null || echo unknown)"; \
	  echo; \
	  $(foreach corner,$(VIEWS_CORNERS),echo "$(corner): $(views_corner_$(corner))";) \
	  echo; \
	  echo "Each Liberty view is written in an OpenROAD session of its own, func mode,"; \
	  echo "clocks propagated, without the SDC's port drivers."; \
	  echo "ASAP7 has one extraction rule set, so the three SPEF files are copies of"; \
	  echo "one OpenRCX extraction of the ECO stage, named for each corner."; \
	  echo "The SDC of each mode is written by write_sdc from flow/constraints/$(views_design_$*).sdc"; \
	  echo "on that extraction at SS. Its port delays refer to the register at the mean clock arrival."; \
	  echo "The SRAM macros have typical views only, derated 10% at every corner, so every"; \
	  echo "figure that involves them is an estimate."; \
	  $(if $(filter pse_top%,$*),echo "$(views_lane_note)";) \
	} > $(VIEWS_DIR)/$*/README
	cd $(VIEWS_DIR)/$* && sha256sum $$(ls | grep -v -e '^README$$' -e '^SHA256SUMS$$') > SHA256SUMS
	@echo "views.mk: views of $* in $(VIEWS_DIR)/$*"
