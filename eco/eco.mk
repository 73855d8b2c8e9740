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
