# ----------------------------------------------------------------
# eco.mk: stepping-B copies, bench and protocol runs
# ----------------------------------------------------------------

# Stepping A's rtl/, tb/ and model/ stay frozen, so that make still
# rebuilds its database. Stepping B is a copy of them in STEPB_DIR with
# the patches of eco/ applied; designs/pse_top_b.json names that copy.
STEPB_DIR     := $(BUILD_DIR)/stepb
STEPB_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch eco/murphi.patch
STEPB_OUT     ?= $(BUILD_DIR)/signoff/pse_top_b
STEPB_THREADS ?= 4
STEPB_FLAGS   ?=

.PHONY: stepb-rtl stepb-bench stepb-mutants stepb-model stepb-model-tests stepb-bad-inputs

# ================================================================
# Copies
# ================================================================
# The folder itself is kept, since it may be a link to another disk.

stepb-rtl:
	mkdir -p $(STEPB_DIR)
	rm -rf $(STEPB_DIR)/rtl $(STEPB_DIR)/tb $(STEPB_DIR)/model
	cp -r rtl tb model $(STEPB_DIR)/
	for patch_file in $(STEPB_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 -d $(STEPB_DIR) < $$patch_file || exit 1; \
	done

# ================================================================
# Bench and mutants
# ================================================================

stepb-bench: stepb-rtl
	signoff run signoff/pse_top_b.toml --only design,bench --out $(STEPB_OUT)/bench $(STEPB_FLAGS)

stepb-mutants: stepb-rtl
	signoff run signoff/pse_top_b.toml --only design,bench,mutants --out $(STEPB_OUT)/mutants $(STEPB_FLAGS)

# Each case of tests/cases/stepb must make its stepping-B run fail
stepb-bad-inputs: stepb-rtl
	eco/bad_inputs.sh

# ================================================================
# Reference model
# ================================================================
# The model's tests read the published vectors and the lane vectors of
# tests/, which the copy reaches by a link.

stepb-model-tests: stepb-rtl
	ln -sfn $(CURDIR)/tests $(STEPB_DIR)/tests
	cd $(STEPB_DIR) && python3 -m unittest discover -s model/tests

# Every protocol run, the stepping-B rule as built included (outside CI)
stepb-model: stepb-rtl
	$(MAKE) -C $(STEPB_DIR)/model/murphi BUILD=$(STEPB_DIR)/murphi THREADS=$(STEPB_THREADS)

# ================================================================
# Netlist
# ================================================================
# The patched copy goes through the top's own synthesis settings, with
# only the RTL files swapped, so that the ECO compares like with like.

STEPB_ECO_DIR   ?= $(BUILD_DIR)/pse_top_b
STEPB_ECO_CORES ?= 12

stepb_results = $(STEPB_ECO_DIR)/results/asap7/pse_top/base

# $(1) ORFS targets and settings, $(2) command to run ORFS under
stepb_orfs = cd $(PROJECT_DIR) && $(2) env TMPDIR=/tmp TERM=$${TERM:-dumb} PSE_SDC_MODE=func \
  nice -n 10 $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/pse_top/config.mk WORK_HOME=$(STEPB_ECO_DIR) \
  NUM_CORES=$(STEPB_ECO_CORES) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
  "VERILOG_FILES=$$(echo $(STEPB_DIR)/rtl/common/*.sv $(STEPB_DIR)/rtl/top/*.sv)" $(FLOW_ARGS) $(1)

$(STEPB_ECO_DIR)/.synth.sha: flow-force stepb-rtl
	@$(call flow_record,$@,$(wildcard $(STEPB_DIR)/rtl/common/*.sv $(STEPB_DIR)/rtl/top/*.sv) \
	  $(call flow_settings,pse_top) $(call flow_hooks,pse_top,$(flow_synth_hooks)))

$(STEPB_ECO_DIR)/synth.v: $(STEPB_ECO_DIR)/.synth.sha
	$(call stepb_orfs,do-yosys-canonicalize do-yosys do-1_synth)
	cp $(stepb_results)/1_2_yosys.v $@

# ================================================================
# ECO on stepping A's routed top
# ================================================================
# STEPB_A_STAGE names the stepping-A database the ECO starts from.
# Routing can be left out while the patch and its placement are worked
# on (pse_top_b-eco-place). STEPB_LOCK is a command that the routing run
# is started under, such as a lock shared with other large runs.

STEPB_A_DIR       ?= $(BUILD_DIR)/pse_top
STEPB_A_STAGE     ?= eco
STEPB_LOCK        ?=
STEPB_PATCH_FLAGS ?=
# 1: every signal net is routed again from its guide (clock and supply
# nets keep their wires); empty: only the changed nets and their
# neighbours' nets are.
STEPB_ROUTE_ALL   ?= 1

stepb_a = $(STEPB_A_DIR)/$(STEPB_A_STAGE)

# Given on the command line, LANE_VIEWS also reaches the top's ORFS settings
LANE_VIEWS ?= $(BUILD_DIR)/pse_lane/views

STEPB_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef \
             $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
             $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
             $(LANE_VIEWS)/pse_lane.lef
STEPB_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*

# $(1) skip routing (1 or empty)
stepb_eco_run = mkdir -p $(stepb_results) && \
  cp $(stepb_a).sdc $(stepb_results)/6_1_fill.sdc && \
  cp $(stepb_a).sdc $(stepb_results)/5_route.sdc && \
  $(call stepb_orfs,run RUN_SCRIPT=$(PROJECT_DIR)/eco/stepb_eco.tcl RUN_LOG_NAME_STEM=6_0_stepb \
    STEPB_A_ODB=$(abspath $(stepb_a).odb) STEPB_A_SDC=$(abspath $(stepb_a).sdc) \
    STEPB_A_SPEF=$(abspath $(stepb_a).spef) STEPB_PATCH=$(abspath $(STEPB_ECO_DIR)/patch.tcl) \
    STEPB_SKIP_ROUTE=$(1) STEPB_ROUTE_ALL=$(STEPB_ROUTE_ALL),$(if $(1),,$(STEPB_LOCK)))

# Stepping A's RTL as Yosys reads it. The patch search finds A's RTL
# signals in the database by their function, from a generic netlist of it.
STEPB_A_RTLIL = $(STEPB_ECO_DIR)/stepa.rtlil

$(STEPB_A_RTLIL): $(wildcard rtl/common/*.sv rtl/top/*.sv)
	cd $(PROJECT_DIR) && env TMPDIR=/tmp TERM=$${TERM:-dumb} PSE_SDC_MODE=func \
	  nice -n 10 $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_DIR)/pse_top/config.mk WORK_HOME=$(STEPB_ECO_DIR)/stepa \
	  'DONT_USE_CELLS=$(FLOW_DONT_USE)' $(FLOW_ARGS) do-yosys-canonicalize
	cp $(STEPB_ECO_DIR)/stepa/results/asap7/pse_top/base/1_1_yosys_canonicalize.rtlil $@

stepb_patch_args = --b-synth $(STEPB_ECO_DIR)/synth.v --lef $(STEPB_LEFS) --lib '$(STEPB_LIBS)' \
  --dont-use '$(FLOW_DONT_USE)'

$(STEPB_ECO_DIR)/patch.tcl: $(STEPB_ECO_DIR)/synth.v $(STEPB_A_RTLIL) $(stepb_a).v \
  eco/stepb_patch.py eco/stepb_correction.sv
	nice -n 10 python3 eco/stepb_patch.py $(STEPB_PATCH_FLAGS) $(stepb_patch_args) \
	  --a-rtlil $(STEPB_A_RTLIL) --database $(stepb_a).v --work $(STEPB_ECO_DIR)/patch --patch $@.new
	mv $@.new $@

$(STEPB_ECO_DIR)/eco.odb: $(STEPB_ECO_DIR)/patch.tcl eco/stepb_eco.tcl \
  $(stepb_a).odb $(stepb_a).sdc $(stepb_a).spef
	$(call stepb_eco_run,)
	$(call stepb_orfs,do-6_final.sdc do-6_report do-gds)
	cp $(stepb_results)/6_final.sdc $(STEPB_ECO_DIR)/eco.sdc
	cp $(stepb_results)/6_final.v $(STEPB_ECO_DIR)/eco.v
	cp $(stepb_results)/6_final.spef $(STEPB_ECO_DIR)/eco.spef
	cp $(stepb_results)/6_final.gds $(STEPB_ECO_DIR)/eco.gds
	cp $(stepb_results)/6_final.odb $@

.PHONY: pse_top_b-eco pse_top_b-eco-place pse_top_b-patch pse_top_b-synth
pse_top_b-synth: $(STEPB_ECO_DIR)/synth.v

pse_top_b-patch: $(STEPB_ECO_DIR)/patch.tcl

pse_top_b-eco: $(STEPB_ECO_DIR)/eco.odb

pse_top_b-eco-place: $(STEPB_ECO_DIR)/patch.tcl
	$(call stepb_eco_run,1)
	cp $(stepb_results)/6_1_fill.odb $(STEPB_ECO_DIR)/eco_placed.odb

# Next state of every register, macro input and output port of the ECO
# netlist against stepping B's synthesis, by ABC's cec with register
# states, macro outputs and input ports free. 6_stepb.v in the ECO's
# results is the netlist before routing.
STEPB_CHECK_NETLIST ?= $(STEPB_ECO_DIR)/eco.v

.PHONY: pse_top_b-eco-check pse_top_b-patch-bad
pse_top_b-eco-check:
	nice -n 10 python3 eco/stepb_patch.py $(STEPB_PATCH_FLAGS) $(stepb_patch_args) \
	  --work $(STEPB_ECO_DIR)/check --check $(STEPB_CHECK_NETLIST)

# The patch search must refuse a wrong correction by its check. Any
# other failure (a crash, a missing tool) fails this target as well.
STEPB_BAD_DIR = $(STEPB_ECO_DIR)/patch_bad

pse_top_b-patch-bad: $(STEPB_ECO_DIR)/synth.v $(STEPB_A_RTLIL)
	rm -rf $(STEPB_BAD_DIR) && mkdir -p $(STEPB_BAD_DIR)
	cp eco/stepb_correction.sv $(STEPB_BAD_DIR)/
	patch --batch --fuzz=0 -d $(STEPB_BAD_DIR) < tests/cases/stepb/bad_correction.patch
	if nice -n 10 python3 eco/stepb_patch.py $(STEPB_PATCH_FLAGS) $(stepb_patch_args) \
	  --a-rtlil $(STEPB_A_RTLIL) --database $(stepb_a).v --correction $(STEPB_BAD_DIR)/stepb_correction.sv \
	  --work $(STEPB_BAD_DIR) --patch $(STEPB_BAD_DIR)/patch.tcl 2> $(STEPB_BAD_DIR)/patch.log; then \
	  echo "pse_top_b-patch-bad: FAIL, the wrong correction was accepted"; exit 1; \
	fi
	grep -q "check: FAIL, not equivalent" $(STEPB_BAD_DIR)/patch.log \
	  || { tail -5 $(STEPB_BAD_DIR)/patch.log; echo "pse_top_b-patch-bad: FAIL, the check did not run"; exit 1; }
	@echo "pse_top_b-patch-bad: PASS, the wrong correction was refused"
