# ----------------------------------------------------------------
# Makefile: build, test and sign-off targets of Styrax-PSE
# ----------------------------------------------------------------

SHELL  := /bin/bash
export TMPDIR    := /tmp
export FLOW_HOME ?= /opt/orfs/flow

BUILD_DIR := $(CURDIR)/build

include flow/flow.mk
include flow/eco.mk
include flow/views.mk
include eco/eco.mk
include scripts/check_floorplan.mk
include scripts/own_checks.mk

.PHONY: ci test unit model-tests model bench lane-place top-place signoff

# ================================================================
# Continuous integration
# ================================================================

ci:
	scripts/ci.sh

test: ci

unit:
	tests/unit/run.sh

model-tests:
	python3 -m unittest discover -s model/tests

bench:
	signoff run signoff/pse_lane.toml --only lock,design,bench --out build/signoff/bench_lane
	signoff run signoff/pse_top.toml --only lock,design,bench --out build/signoff/bench_top

# ================================================================
# Protocol models (outside CI)
# ================================================================

model:
	$(MAKE) -C model/murphi

# ================================================================
# Implementation
# ================================================================

lane-place: pse_lane-place

top-place: pse_top-place

# ================================================================
# Sign-off
# ================================================================
# Both levels from a clean build to the GDS after the timing ECO,
# stepping B's functional ECO on that top, their views, the sign-off
# command at each level and stepping, and the project's own checks. Every step runs, and the target fails if any of them failed.

SIGNOFF_OUT := $(BUILD_DIR)/signoff

signoff:
	$(MAKE) pse_lane-eco
	$(MAKE) FLOW_VIEW_STAGE=eco pse_lane-views
	$(MAKE) pse_top-eco
	$(MAKE) FLOW_VIEW_STAGE=eco pse_top-views
	$(MAKE) pse_top_b-eco
	@failed=""; \
	$(MAKE) -k views || failed="$$failed views"; \
	cmp $(call flow_results,pse_top)/power_sources.toml signoff/pse_top.power.toml \
	  || failed="$$failed power_sources"; \
	signoff run signoff/pse_lane.toml --out $(SIGNOFF_OUT)/pse_lane || failed="$$failed pse_lane"; \
	signoff run signoff/pse_top.toml --out $(SIGNOFF_OUT)/pse_top || failed="$$failed pse_top"; \
	signoff run signoff/pse_top_b.toml --out $(SIGNOFF_OUT)/pse_top_b || failed="$$failed pse_top_b"; \
	scripts/level_checks.sh pse_lane || failed="$$failed level_checks-pse_lane"; \
	scripts/level_checks.sh pse_top || failed="$$failed level_checks-pse_top"; \
	scripts/level_checks.sh pse_top_b || failed="$$failed level_checks-pse_top_b"; \
	$(MAKE) OWN_SLVT_STAGE=eco own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
