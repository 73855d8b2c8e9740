# ----------------------------------------------------------------
# flow.mk: ORFS runs of each level, stage by stage
# ----------------------------------------------------------------

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
BUILD_DIR   ?= $(PROJECT_DIR)/build
FLOW_HOME   ?= /opt/orfs/flow
FLOW_LEVELS := pse_lane pse_top
FLOW_STAGES := synth floorplan place scan cts grt route final

# The platform assigns DONT_USE_CELLS outright, so the project's list
# goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Threads of each level's runs, pinned, since detailed routing repeats
# exactly only at a fixed thread count.
FLOW_CORES_pse_lane := 8
FLOW_CORES_pse_top  := 12

# abc hangs without a terminal type or under a long TMPDIR. The flow
# times the func mode. ASAP7's scan flops check SI whatever SE holds,
# so that also repairs hold on the shift paths.
# $(1) level, $(2) ORFS targets
flow_orfs = cd $(PROJECT_DIR) && env TMPDIR=/tmp TERM=$${TERM:-dumb} PSE_SDC_MODE=func \
  $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1) \
  NUM_CORES=$(FLOW_CORES_$(1)) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' $(FLOW_ARGS) $(2)

flow_results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base

# ================================================================
# Stage inputs
# ================================================================
# A stage reads the database that the stage before it saved, the
# settings, the constraints and its own hook scripts, which are named
# after their stage in flow/common and flow/LEVEL. A later stage's
# hook that shares a prefix with an earlier one is left out of the
# earlier stage's list.

flow_settings = $(FLOW_DIR)/flow.mk $(FLOW_DIR)/common/settings.mk $(FLOW_DIR)/common/rc.tcl \
  $(FLOW_DIR)/$(1)/config.mk $(wildcard $(FLOW_DIR)/constraints/$(1)*.sdc)
flow_hooks = $(filter-out $(foreach name,$(3),%/$(name).tcl), \
  $(wildcard $(foreach name,$(2),$(FLOW_DIR)/common/$(name)*.tcl $(FLOW_DIR)/$(1)/$(name)*.tcl)))

flow_synth_hooks     := synth
flow_floorplan_hooks := floorplan scan macro pins tapcell pdn
flow_floorplan_skip  := scan_stitch
flow_place_hooks     := place
flow_scan_hooks      := scan_stitch
flow_cts_hooks       := cts
flow_grt_hooks       := route_global
flow_route_hooks     := route
flow_final_hooks     := final

flow_synth_db     :=
flow_floorplan_db := synth.odb synth.sdc
flow_place_db     := floorplan.odb floorplan.sdc
flow_scan_db      := place.odb place.sdc
flow_cts_db       := scan.odb scan.sdc
flow_grt_db       := cts.odb cts.sdc
flow_route_db     := grt.odb grt.sdc
flow_final_db     := route.odb route.sdc

# Records a stage's input hash, and touches the record only when the
# hash changes, so make reruns a stage on changed content alone.
# $(1) record, $(2) files
flow_record = mkdir -p $(dir $(1)) && \
  { sha256sum $(2) | sed 's| $(PROJECT_DIR)/| |'; echo '$(FLOW_ARGS)'; } > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# ================================================================
# Synthesis
# ================================================================

.PHONY: flow-force
flow-force:

$(BUILD_DIR)/%/.synth.sha: flow-force
	@files="$$($(call flow_orfs,$*,print-VERILOG_FILES) | sed -n 's/^VERILOG_FILES: //p')"; \
	test -n "$$files" || { echo "flow.mk: $* has no RTL"; exit 1; }; \
	$(call flow_record,$@,$$files $(call flow_settings,$*) $(call flow_hooks,$*,$(flow_synth_hooks)))

$(BUILD_DIR)/%/synth.odb: $(BUILD_DIR)/%/.synth.sha
	$(call flow_orfs,$*,do-yosys-canonicalize do-yosys do-1_synth)
	cp $(call flow_results,$*)/1_2_yosys.v $(BUILD_DIR)/$*/synth.v
	cp $(call flow_results,$*)/1_synth.sdc $(BUILD_DIR)/$*/synth.sdc
	cp $(call flow_results,$*)/1_synth.odb $@

# ================================================================
# Implementation
# ================================================================
# Each stage restores the database saved before it into ORFS's
# results folder, runs, and saves its own.
# $(1) stage, $(2) stage before, $(3) ORFS targets,
# $(4) ORFS result in, $(5) ORFS result out

define flow_stage
$$(BUILD_DIR)/%/.$(1).sha: flow-force $$(BUILD_DIR)/%/$(2).odb
	@$$(call flow_record,$$@,$$(addprefix $$(BUILD_DIR)/$$*/,$$(flow_$(1)_db)) \
	  $$(call flow_settings,$$*) $$(call flow_hooks,$$*,$$(flow_$(1)_hooks),$$(flow_$(1)_skip)))

$$(BUILD_DIR)/%/$(1).odb: $$(BUILD_DIR)/%/.$(1).sha
	cp $$(BUILD_DIR)/$$*/$(2).odb $$(call flow_results,$$*)/$(4).odb
	cp $$(BUILD_DIR)/$$*/$(2).sdc $$(call flow_results,$$*)/$(4).sdc
	$$(call flow_orfs,$$*,$(3))
	cp $$(call flow_results,$$*)/$(5).sdc $$(BUILD_DIR)/$$*/$(1).sdc
	cp $$(call flow_results,$$*)/$(5).odb $$@
endef

$(eval $(call flow_stage,floorplan,synth,do-floorplan,1_synth,2_floorplan))
$(eval $(call flow_stage,place,floorplan,do-place,2_floorplan,3_place))

# Scan chains are stitched on the placed database, by a script run in
# the flow's environment. Global routing is a stage of its own, so
# that its overflow is judged before detailed routing starts.
$(eval $(call flow_stage,scan,place,run RUN_SCRIPT=$(FLOW_DIR)/common/scan_stitch.tcl RUN_LOG_NAME_STEM=3_6_scan,3_place,3_scan))
$(eval $(call flow_stage,cts,scan,do-cts,3_place,4_cts))
$(eval $(call flow_stage,grt,cts,do-5_1_grt,4_cts,5_1_grt))
$(eval $(call flow_stage,route,grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_1_grt,5_route))
$(eval $(call flow_stage,final,route,do-finish do-gds,5_route,6_final))

$(BUILD_DIR)/%/final.gds: $(BUILD_DIR)/%/final.odb
	cp $(call flow_results,$*)/6_final.v $(BUILD_DIR)/$*/final.v
	cp $(call flow_results,$*)/6_final.spef $(BUILD_DIR)/$*/final.spef
	cp $(call flow_results,$*)/6_final.gds $@

# ================================================================
# Timing views
# ================================================================
# A hardened level's abstract and a Liberty view for each corner, from
# the database that FLOW_VIEW_STAGE names, with the final stage's
# extracted parasitics where they exist.

FLOW_VIEW_STAGE ?= final

$(BUILD_DIR)/%/views/views.done: $(BUILD_DIR)/%/$(FLOW_VIEW_STAGE).odb \
  $(if $(filter final,$(FLOW_VIEW_STAGE)),$(BUILD_DIR)/%/final.gds) \
  $(FLOW_DIR)/common/views.tcl $(FLOW_DIR)/constraints/%.sdc
	for corner in slow fast typical; do \
	  $(call flow_orfs,$*,run RUN_SCRIPT=$(FLOW_DIR)/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DB=$< VIEW_DIR=$(@D) \
	    VIEW_SPEF=$(wildcard $(BUILD_DIR)/$*/$(FLOW_VIEW_STAGE).spef)) || exit 1; \
	done
	touch $@

.PHONY: pse_lane-views
pse_lane-views: $(BUILD_DIR)/pse_lane/views/views.done

# ================================================================
# Targets
# ================================================================

.PRECIOUS: $(BUILD_DIR)/%.odb $(BUILD_DIR)/%/.synth.sha \
  $(foreach stage,$(FLOW_STAGES),$(BUILD_DIR)/%/.$(stage).sha)

$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES), \
  $(eval .PHONY: $(level)-$(stage)) \
  $(eval $(level)-$(stage): $(BUILD_DIR)/$(level)/$(stage).odb)))

$(foreach level,$(FLOW_LEVELS),$(eval $(level)-final: $(BUILD_DIR)/$(level)/final.gds))
