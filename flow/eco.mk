# ----------------------------------------------------------------
# eco.mk: timing ECO stage on the routed database
# ----------------------------------------------------------------

# The ECO reads the final database and its extraction, swaps setup
# paths to SLVT and buffers hold misses, reroutes only what changed,
# and writes a new final report, netlist, extraction and GDS. On lane
# run 9 its reading of the worst hold path and sign-off's agreed to
# 0.01 ps.
ECO_SETTINGS := ECO_SETUP_MARGIN=2 ECO_CLOCK_SLEW_PS=70 \
  ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_HOLD_BUFFER_PS=10 \
  ECO_PORT_CLOCK_BUFFER=BUFx4f_ASAP7_75t_L ECO_PORT_LEAD_PS=10 ECO_PORT_WIRE_PS_PER_UM=0.3 \
  ECO_PORT_BUFFER_PS=22 ECO_POST_ROUTE_SWAPS=1

# Hold inside a lane reads 4 to 6 ps worse in flat timing than at the
# lane alone, so the lane keeps 10 ps (specification, section 9.3).
# SRAM inputs ask for 12 ps more, since the ECO's reading before the
# reroute was 11 ps above sign-off's on an SRAM input of lane run 12. A
# margin of 14 ps on every endpoint (lane run 13) put 312 buffers and
# 750 slower cells on hold paths, against 34 and 56 at 10 ps.
ECO_HOLD_MARGIN_pse_lane := 10
ECO_HOLD_MARGIN_pse_top  := 1
ECO_MACRO_HOLD_MARGIN_pse_lane := 22
ECO_MACRO_HOLD_MARGIN_pse_top  := 13

# Port registers later than this past the mean take an earlier clock,
# 6 ps inside sign-off's 47 ps
ECO_PORT_SKEW_PS := 41

# Hold cells on setup-critical paths can step down to shorter ones
# (flow/pse_top/route_global_hold_cells.tcl). The top does so before
# global route; in its ECO the shorter cells' moved pins would need
# routing, which the top's ECO no longer does.
ECO_TRIM_HOLD_CELLS_pse_lane :=
ECO_TRIM_HOLD_CELLS_pse_top  :=

# Cells whose nets are routed again around each new or resized cell:
# within 2 um at the lane, touching ones at the top (flow/common/eco.tcl)
ECO_REROUTE_REACH_UM_pse_lane := 2
ECO_REROUTE_REACH_UM_pse_top  := 0

# Cells that the ECO's repairs may not use: the flow's list at the top.
# Lane run 17's ECO ran without it and placed 27 HB1xp67 cells as
# buffers; that record stands as it ran (flow/common/eco.tcl).
ECO_DONT_USE_pse_lane :=
ECO_DONT_USE_pse_top  := $(FLOW_DONT_USE)

# The top routes every signal net again after the ECO's changes, since
# the incremental global route detoured the new nets around the routed
# ones there (top run 16's ECO); the lane reroutes the changed nets only
ECO_FULL_REROUTE_pse_lane :=
ECO_FULL_REROUTE_pse_top  := 1

# The top changes cell flavours only, on their own footprints, since its
# new cells found no room near their loads in the routed rows
# (flow/common/eco.tcl); the lane also inserts and routes hold buffers
ECO_FOOTPRINT_ONLY_pse_lane :=
ECO_FOOTPRINT_ONLY_pse_top  := 1

# Sites kept clear beside each new or wider cell (flow/common/eco.tcl)
ECO_CELL_PADDING_pse_lane := 8
ECO_CELL_PADDING_pse_top  := 2

# Test enables whose nets the ECO repairs for slew, which inserts
# buffers, so the top names none
ECO_SLEW_PORTS_pse_lane := scan_en test_mode
ECO_SLEW_PORTS_pse_top  :=

$(BUILD_DIR)/%/.eco.sha: flow-force $(BUILD_DIR)/%/final.gds
	@$(call flow_record,$@,$(addprefix $(BUILD_DIR)/$*/,final.odb final.sdc final.spef) \
	  $(FLOW_DIR)/eco.mk $(call flow_settings,$*) $(call flow_hooks,$*,eco))

$(BUILD_DIR)/%/eco.odb: $(BUILD_DIR)/%/.eco.sha
	cp $(BUILD_DIR)/$*/final.odb $(call flow_results,$*)/6_1_fill.odb
	cp $(BUILD_DIR)/$*/final.sdc $(call flow_results,$*)/6_1_fill.sdc
	$(call flow_orfs,$*,run RUN_SCRIPT=$(FLOW_DIR)/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  $(ECO_SETTINGS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$*) ECO_MACRO_HOLD_MARGIN=$(ECO_MACRO_HOLD_MARGIN_$*) 'ECO_SLEW_PORTS=$(ECO_SLEW_PORTS_$*)' ECO_PORT_SKEW_PS=$(ECO_PORT_SKEW_PS) \
	  ECO_REROUTE_REACH_UM=$(ECO_REROUTE_REACH_UM_$*) 'ECO_DONT_USE=$(ECO_DONT_USE_$*)' ECO_FULL_REROUTE=$(ECO_FULL_REROUTE_$*) ECO_CELL_PADDING=$(ECO_CELL_PADDING_$*) ECO_FOOTPRINT_ONLY=$(ECO_FOOTPRINT_ONLY_$*) \
	  ECO_TRIM_HOLD_CELLS=$(ECO_TRIM_HOLD_CELLS_$*) ECO_SPEF=$(abspath $(BUILD_DIR)/$*/final.spef))
	$(call flow_orfs,$*,run RUN_SCRIPT=$(FLOW_DIR)/common/eco_swaps.tcl RUN_LOG_NAME_STEM=6_0_eco_swaps)
	$(call flow_orfs,$*,do-6_final.sdc do-6_report do-gds)
	cp $(call flow_results,$*)/6_final.sdc $(BUILD_DIR)/$*/eco.sdc
	cp $(call flow_results,$*)/6_final.v $(BUILD_DIR)/$*/eco.v
	cp $(call flow_results,$*)/6_final.spef $(BUILD_DIR)/$*/eco.spef
	cp $(call flow_results,$*)/6_final.gds $(BUILD_DIR)/$*/eco.gds
	cp $(call flow_results,$*)/6_final.odb $@

.PRECIOUS: $(BUILD_DIR)/%/.eco.sha

$(foreach level,$(FLOW_LEVELS),$(eval .PHONY: $(level)-eco) \
  $(eval $(level)-eco: $(BUILD_DIR)/$(level)/eco.odb))
