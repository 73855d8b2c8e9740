# ----------------------------------------------------------------
# own_checks.mk: four-state, SLVT share and flat timing checks
# ----------------------------------------------------------------

OWN_CHECKS_DIR  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
OWN_PROJECT_DIR := $(patsubst %/,%,$(dir $(OWN_CHECKS_DIR)))
OWN_BUILD_DIR   ?= $(OWN_PROJECT_DIR)/build
OWN_WORK_DIR    := $(OWN_BUILD_DIR)/own_checks
OWN_CASES_DIR   := $(OWN_PROJECT_DIR)/tests/cases
OWN_FLOW_HOME   := env FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow}

.PHONY: own-checks own-fourstate own-lane-faults own-top-fault own-compare-enable own-compare-enable-b own-flat-timing own-flat-timing-dry own-rtl-equiv test-own-checks

own-checks: own-fourstate own-lane-faults own-top-fault own-rtl-equiv own-slvt-pse_lane own-slvt-pse_top own-compare-enable own-compare-enable-b own-flat-timing test-own-checks

# ================================================================
# Four-state simulation
# ================================================================

own-fourstate:
	$(OWN_CHECKS_DIR)/fourstate.sh

# ================================================================
# Lane fault injection
# ================================================================

own-lane-faults:
	env LANE_FAULTS_WORK=$(OWN_WORK_DIR)/lane_faults $(OWN_CHECKS_DIR)/lane_faults.sh

# ================================================================
# Top fault injection
# ================================================================

own-top-fault:
	env TOP_FAULT_WORK=$(OWN_WORK_DIR)/top_fault $(OWN_CHECKS_DIR)/top_fault.sh

# ================================================================
# Frozen against current RTL
# ================================================================
# Every rtl/top and rtl/common module changed since the RTL freeze,
# proved cycle-exact against its frozen version.

own-rtl-equiv:
	env RTL_EQUIV_WORK=$(OWN_WORK_DIR)/rtl_equiv $(OWN_CHECKS_DIR)/rtl_equiv.sh

# ================================================================
# SLVT share
# ================================================================
# The sign-off run reads the final databases (OWN_SLVT_STAGE=final).

OWN_SLVT_STAGE ?= place

own_slvt_run = $(OWN_FLOW_HOME) SLVT_DB=$(1) timeout 600 \
  openroad -no_init -no_splash -threads 4 -exit $(OWN_CHECKS_DIR)/slvt_share.tcl

own-slvt-%: $(OWN_BUILD_DIR)/%/$(OWN_SLVT_STAGE).odb
	$(call own_slvt_run,$<)

# ================================================================
# Compare-to-enable reserve
# ================================================================
# Stepping A keeps 94.1 ps of setup slack into the counter banks'
# enables, measured after hold repair (specification, section 9.1).

own_compare_run = $(OWN_FLOW_HOME) $(OWN_CHECKS_DIR)/compare_enable.sh

own-compare-enable: $(OWN_BUILD_DIR)/pse_top/$(OWN_SLVT_STAGE).odb
	$(own_compare_run) $(OWN_BUILD_DIR)/pse_top/$(OWN_SLVT_STAGE).v \
	  $(OWN_PROJECT_DIR)/flow/constraints/pse_top.sdc $(OWN_BUILD_DIR)/pse_top/$(OWN_SLVT_STAGE).spef

# Stepping B spends the reserve on its admission logic, and its path
# must still meet setup.
own-compare-enable-b: $(OWN_BUILD_DIR)/pse_top_b/eco.odb
	COMPARE_TOP=pse_top COMPARE_RESERVE_PS=0 $(own_compare_run) $(OWN_BUILD_DIR)/pse_top_b/eco.v \
	  $(OWN_PROJECT_DIR)/flow/constraints/pse_top.sdc $(OWN_BUILD_DIR)/pse_top_b/eco.spef

# ================================================================
# Flat timing
# ================================================================
# Netlists and parasitics come from the sign-off runs of both levels,
# and the constraints are the ones that the top's sign-off run wrote for
# each mode and corner (timing/MODE/CORNER/effective.sdc, times in ns). Read
# afresh at the flat level, the SDC's port budgets would refer to the
# mean clock arrival of every register, the lanes' included, where the
# top's sign-off takes the lanes as four macro pins: top run 16's input
# ports then read 32 ps more hold miss flat than in the top's sign-off
# (host_rdata[180], -86.8 against -55.0 ps at FF). Each mode and corner
# is timed in a session of its own, and all four run before the verdict.

OWN_SIGNOFF_DIR    ?= $(OWN_BUILD_DIR)/signoff
OWN_TOP_OUT        ?= $(OWN_SIGNOFF_DIR)/pse_top
OWN_LANE_OUT       ?= $(OWN_SIGNOFF_DIR)/pse_lane
OWN_FLAT_SDC       ?= $(OWN_PROJECT_DIR)/flow/constraints/pse_top.sdc
OWN_FLAT_SESSIONS  := func:SS func:FF shift:SS shift:FF
OWN_STA_THREADS    ?= 4

# $(1) mode, $(2) corner, $(3) scratch, $(4) top netlist, $(5) lane
# netlist, $(6) top SPEF, $(7) lane SPEF, $(8) SDC, $(9) 1 for a dry run,
# $(10) the SDC's time unit (ps for the flow's SDC, ns for sign-off's)
own_flat_run = $(OWN_FLOW_HOME) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_WORK=$(3) \
  FLAT_TOP_NETLIST=$(4) FLAT_LANE_NETLIST=$(5) FLAT_TOP_SPEF=$(6) FLAT_LANE_SPEF=$(7) \
  FLAT_SDC=$(8) FLAT_DRY=$(9) FLAT_SDC_UNITS=$(or $(10),ps) timeout 1800 \
  sta -no_init -no_splash -threads $(OWN_STA_THREADS) -exit $(OWN_CHECKS_DIR)/flat_timing.tcl

own-flat-timing:
	@for file in $(OWN_TOP_OUT)/layout/final.v $(OWN_LANE_OUT)/layout/final.v \
	    $(foreach corner,SS FF,$(OWN_TOP_OUT)/parasitics/$(corner).spef $(OWN_LANE_OUT)/parasitics/$(corner).spef) \
	    $(foreach session,$(OWN_FLAT_SESSIONS),$(OWN_TOP_OUT)/timing/$(subst :,/,$(session))/effective.sdc); do \
	  test -r $$file || { echo "own-flat-timing: FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(OWN_WORK_DIR)/flat_timing
	@failed=0; \
	for session in $(OWN_FLAT_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  log=$(OWN_WORK_DIR)/flat_timing/$${mode}_$${corner}.log; \
	  $(call own_flat_run,$$mode,$$corner,$(OWN_WORK_DIR)/flat_timing,$(OWN_TOP_OUT)/layout/final.v,$(OWN_LANE_OUT)/layout/final.v,$(OWN_TOP_OUT)/parasitics/$$corner.spef,$(OWN_LANE_OUT)/parasitics/$$corner.spef,$(OWN_TOP_OUT)/timing/$$mode/$$corner/effective.sdc,0,ns) \
	    > $$log 2>&1 || failed=1; \
	  grep "^flat_timing.tcl:" $$log || { echo "own-flat-timing: no result in $$log"; failed=1; }; \
	done; \
	exit $$failed

# A dry run times the placed netlists without parasitics or a clock
# tree. It shows how far the hierarchy is from closing, and is never a
# sign-off result.
OWN_DRY_TOP_DB  ?= $(OWN_BUILD_DIR)/pse_top/place.odb
OWN_DRY_LANE_DB ?= $(OWN_BUILD_DIR)/pse_lane/place.odb
OWN_DRY_DIR     := $(OWN_WORK_DIR)/flat_timing_dry

# $(1) database, $(2) netlist
own_write_netlist = mkdir -p $(dir $(2)) && \
  printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2).tcl && \
  $(OWN_FLOW_HOME) timeout 600 openroad -no_init -no_splash -threads 4 -exit $(2).tcl

$(OWN_DRY_DIR)/pse_top.v: $(OWN_DRY_TOP_DB)
	$(call own_write_netlist,$<,$@)

$(OWN_DRY_DIR)/pse_lane.v: $(OWN_DRY_LANE_DB)
	$(call own_write_netlist,$<,$@)

own-flat-timing-dry: $(OWN_DRY_DIR)/pse_top.v $(OWN_DRY_DIR)/pse_lane.v
	@failed=0; \
	for session in $(OWN_FLAT_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  log=$(OWN_DRY_DIR)/$${mode}_$${corner}.log; \
	  $(call own_flat_run,$$mode,$$corner,$(OWN_DRY_DIR),$(OWN_DRY_DIR)/pse_top.v,$(OWN_DRY_DIR)/pse_lane.v,,,$(OWN_FLAT_SDC),1) \
	    > $$log 2>&1 || failed=1; \
	  grep "^flat_timing.tcl:" $$log || { echo "own-flat-timing-dry: no result in $$log"; failed=1; }; \
	done; \
	exit $$failed

# ================================================================
# Bad inputs
# ================================================================
# Each check must fail on its bad input, and for the stated reason.

OWN_TEST_DIR := $(OWN_WORK_DIR)/bad_inputs
OWN_FLAT_BAD := $(OWN_CASES_DIR)/flat_timing_bad

own_fourstate_bad = env FOURSTATE_WORK=$(OWN_TEST_DIR)/fourstate \
  $(OWN_CHECKS_DIR)/fourstate.sh $(OWN_CASES_DIR)/fourstate_bad/top_cpl_port.sv
own_lane_faults_bad = env LANE_FAULTS_WORK=$(OWN_TEST_DIR)/lane_faults \
  $(OWN_CHECKS_DIR)/lane_faults.sh $(OWN_CASES_DIR)/lane_fault_bad.patch
own_top_fault_bad = env TOP_FAULT_WORK=$(OWN_TEST_DIR)/top_fault \
  $(OWN_CHECKS_DIR)/top_fault.sh $(OWN_CASES_DIR)/top_fault_bad.patch
own_slvt_bad = $(call own_slvt_run,$(OWN_CASES_DIR)/slvt_bad/slvt_bad.def)
own_flat_bad = $(call own_flat_run,func,SS,$(OWN_TEST_DIR)/flat_timing,$(OWN_FLAT_BAD)/pse_top.v,$(OWN_FLAT_BAD)/pse_lane.v,$(OWN_FLAT_BAD)/pse_top.spef,$(OWN_FLAT_BAD)/pse_lane.spef,$(OWN_FLAT_BAD)/flat_timing_bad.sdc,0)

# The lanes read with the top's SPEF leave their own nets unannotated.
own_flat_spef_bad = $(call own_flat_run,func,SS,$(OWN_TEST_DIR)/flat_timing_spef,$(OWN_FLAT_BAD)/pse_top.v,$(OWN_FLAT_BAD)/pse_lane.v,$(OWN_FLAT_BAD)/pse_top.spef,$(OWN_FLAT_BAD)/pse_top.spef,$(OWN_FLAT_BAD)/flat_timing_bad.sdc,0)

# The clock report runs its bad inputs in func mode only. The SPEF
# named clock_report_absent.spef never exists. The gated netlist fails
# two budget figures, and each is tested on its own.
own_clock_run       = env CLOCK_MODES=func $(OWN_CHECKS_DIR)/clock_report.sh
own_clock_ideal     = $(own_clock_run) $(OWN_CASES_DIR)/clock_report_bad.v $(OWN_CASES_DIR)/clock_report_bad.sdc
own_clock_unclocked = $(own_clock_run) $(OWN_CASES_DIR)/clock_report_tree.v $(OWN_CASES_DIR)/clock_report_unclocked.sdc
own_clock_slew      = $(own_clock_run) $(OWN_CASES_DIR)/clock_report_tree.v $(OWN_CASES_DIR)/clock_report_slew.sdc
own_clock_spef      = $(own_clock_run) $(OWN_CASES_DIR)/clock_report_tree.v $(OWN_CASES_DIR)/clock_report_unclocked.sdc \
  $(OWN_CASES_DIR)/clock_report_bad.spef
own_clock_missing   = $(own_clock_run) $(OWN_CASES_DIR)/clock_report_tree.v $(OWN_CASES_DIR)/clock_report_unclocked.sdc \
  $(OWN_CASES_DIR)/clock_report_absent.spef
own_clock_gate      = $(own_clock_run) $(OWN_CASES_DIR)/clock_report_gate.v $(OWN_CASES_DIR)/clock_report_gate.sdc

# $(1) check, $(2) command, $(3) text that the failure must print
own_expect_failure = \
  if $(2) > $(OWN_TEST_DIR)/$(1).log 2>&1; then \
    echo "test-own-checks: $(1) passed its bad input"; failed=1; \
  elif ! grep -q "$(3)" $(OWN_TEST_DIR)/$(1).log; then \
    echo "test-own-checks: $(1) failed without '$(3)', see $(OWN_TEST_DIR)/$(1).log"; failed=1; \
  else \
    echo "test-own-checks: $(1) failed on its bad input as expected"; \
  fi

own_rtl_equiv_bad = env RTL_EQUIV_WORK=$(OWN_TEST_DIR)/rtl_equiv \
  $(OWN_CHECKS_DIR)/rtl_equiv.sh -s $(OWN_CASES_DIR)/rtl_equiv/top_port_skid.sv top_port_skid

own_reset_sync_bad = env RTL_EQUIV_WORK=$(OWN_TEST_DIR)/rtl_equiv_reset \
  $(OWN_CHECKS_DIR)/rtl_equiv.sh -s $(OWN_CASES_DIR)/rtl_equiv/reset_sync.sv reset_sync

own_tx_path_bad = sed -f $(OWN_CASES_DIR)/rtl_equiv/top_tx_path_bad.sed rtl/top/top_tx_path.sv \
  > $(OWN_TEST_DIR)/top_tx_path.sv && env RTL_EQUIV_WORK=$(OWN_TEST_DIR)/rtl_equiv_tx_path \
  $(OWN_CHECKS_DIR)/rtl_equiv.sh -s $(OWN_TEST_DIR)/top_tx_path.sv top_tx_path

own_top_wiring_bad = sed -f $(OWN_CASES_DIR)/rtl_equiv/pse_top_bad.sed rtl/top/pse_top.sv \
  > $(OWN_TEST_DIR)/pse_top.sv && env RTL_EQUIV_WORK=$(OWN_TEST_DIR)/rtl_equiv_top \
  $(OWN_CHECKS_DIR)/rtl_equiv.sh -s $(OWN_TEST_DIR)/pse_top.sv pse_top

own_mends_bad = env RTL_EQUIV_WORK=$(OWN_TEST_DIR)/rtl_equiv_mends \
  $(OWN_CHECKS_DIR)/rtl_equiv.sh -m $(OWN_CASES_DIR)/rtl_equiv/mends_bad.patch top_cmd_port

# A plan of make signoff in which one step names a make target that has
# no rule (pse_top-views).
own_signoff_plan_bad = python3 $(OWN_PROJECT_DIR)/scripts/signoff_all.py --plan $(OWN_CASES_DIR)/signoff_steps_bad.txt

own_compare_bad = env COMPARE_TOP=pse_top $(own_compare_run) $(OWN_CASES_DIR)/compare_enable_bad.v \
  $(OWN_CASES_DIR)/compare_enable_bad.sdc $(OWN_CASES_DIR)/compare_enable_bad.spef

test-own-checks:
	@mkdir -p $(OWN_TEST_DIR)
	@failed=0; \
	$(call own_expect_failure,fourstate,$(own_fourstate_bad),^FOURSTATE unknown cpl_valid); \
	$(call own_expect_failure,lane_faults,$(own_lane_faults_bad),swap_in_tag  *FAIL .* released [1-9]); \
	$(call own_expect_failure,top_fault,$(own_top_fault_bad),ERROR reg_alarm 0); \
	$(call own_expect_failure,compare_enable,$(own_compare_bad),compare-to-enable slack -[0-9.]* ps); \
	$(call own_expect_failure,rtl_equiv,$(own_rtl_equiv_bad),top_port_skid_WIDTH_69 NOT PROVED (prove FAIL, differs at out_data)); \
	$(call own_expect_failure,rtl_equiv_reset,$(own_reset_sync_bad),reset_sync_COPIES_5 NOT PROVED (prove FAIL, differs at rst_out_n)); \
	$(call own_expect_failure,rtl_equiv_tx_path,$(own_tx_path_bad),top_tx_path NOT PROVED (dprove FAIL, differs at rp_req)); \
	$(call own_expect_failure,rtl_equiv_wiring,$(own_top_wiring_bad),changed beyond the reset copies); \
	$(call own_expect_failure,rtl_equiv_mends,$(own_mends_bad),mends_bad.patch differs from what git diff); \
	$(call own_expect_failure,slvt_share,$(own_slvt_bad),SLVT 33.33% of 9 cells); \
	$(call own_expect_failure,flat_timing,$(own_flat_bad),func SS negative slack); \
	$(call own_expect_failure,flat_timing_spef,$(own_flat_spef_bad),func SS: [1-9][0-9]* drivers without parasitics); \
	$(call own_expect_failure,clock_ideal,$(own_clock_ideal),clock clk is ideal); \
	$(call own_expect_failure,clock_unclocked,$(own_clock_unclocked),u_third/CLK has no clock); \
	$(call own_expect_failure,clock_slew,$(own_clock_slew),clock-path slew .* is above its 1.0 ps limit); \
	$(call own_expect_failure,clock_spef,$(own_clock_spef),reading parasitics: .*clock_report_bad.spef line 24); \
	$(call own_expect_failure,clock_missing,$(own_clock_missing),cannot read .*clock_report_absent.spef); \
	$(call own_expect_failure,clock_gate,$(own_clock_gate),clock gate ahead of sinks of clk .* at SS is above its 100.0 ps budget); \
	$(call own_expect_failure,clock_pin_slew,$(own_clock_gate),clock-pin slew of clk .* at TT is above its 56.0 ps budget); \
	$(call own_expect_failure,signoff_plan,$(own_signoff_plan_bad),no rule to make target pse_top-views); \
	exit $$failed
