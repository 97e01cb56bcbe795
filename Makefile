# build/ is a link to a folder under /var/cache on the working machines;
# on a clean checkout it is an ordinary folder.

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := ofb_lane ofb_top

# the installed OpenROAD flow, for the ASAP7 platform files, where the
# environment does not name it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
-include model/model.mk

help:
	@echo "make ci        checks that run on every landing"
	@echo "make bench     the testbench runs on the RTL"
	@echo "make synth     both levels synthesized"
	@echo "make place     both levels placed"
	@echo "make model     the protocol models (outside CI)"

.PHONY: help

.PHONY: ci
ci:
	scripts/ci.sh

# every level from a clean checkout to GDS, then the sign-off of each level,
# lane first, and the project's own checks; every step runs, and the target
# fails if any of them failed
OWN_CHECKS := check-layout phy-pin-timing xprop-ofb_lane xprop-ofb_top scan-sim-ofb_lane scan-sim-ofb_top \
  clock-report flat-timing port-contact port-buffers short-edges

.PHONY: signoff
signoff: backend-ofb_lane backend-ofb_top
	@status=0; \
	signoff run signoff/ofb_lane.toml -j 8 --out build/signoff/ofb_lane || status=1; \
	signoff run signoff/ofb_top.toml -j 8 --out build/signoff/ofb_top || status=1; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) -s $$check; then echo "pass $$check"; else echo "FAIL $$check"; status=1; fi; \
	done; exit $$status

# spacing at the short edges of M1 to M3, which the sign-off's rule deck
# leaves out, over each level's whole GDS (scripts/short_edge_spacing.py);
# short-edges-test runs the check on small drawn cases
SHORT_EDGES_DIR := build/short_edges

.PHONY: short-edges short-edges-test
short-edges: build/ofb_lane/final.gds build/ofb_top/final.gds
	@mkdir -p $(SHORT_EDGES_DIR)
	@status=0; for level in $(LEVELS); do \
	  $(PNR_PYTHON) scripts/short_edge_spacing.py --gds build/$$level/final.gds --top $$level \
	    > $(SHORT_EDGES_DIR)/$$level.txt 2>&1 || status=1; \
	  tail -n 1 $(SHORT_EDGES_DIR)/$$level.txt; \
	done; exit $$status

short-edges-test:
	@python3 tests/short_edges/test_short_edges.py $(SHORT_EDGES_DIR)/cases > $(SHORT_EDGES_DIR)-test.log 2>&1 \
	  || { cat $(SHORT_EDGES_DIR)-test.log; exit 1; }
	@tail -n 1 $(SHORT_EDGES_DIR)-test.log
