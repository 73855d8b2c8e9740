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
# command at each level and stepping, and the project's own checks, in
# the steps of scripts/signoff_steps.txt. A step runs if the steps it
# needs passed; the target fails if any step failed or did not run, and
# a sign-off step passes only on SIGNOFF PASS. The step logs are in
# build/signoff/make_signoff. signoff-plan checks, without running
# anything, that every make target the steps name has a rule.

.PHONY: signoff-plan

signoff:
	python3 scripts/signoff_all.py

signoff-plan:
	python3 scripts/signoff_all.py --plan
