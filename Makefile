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
  clock-report flat-timing port-contact port-buffers

.PHONY: signoff
signoff: backend-ofb_lane backend-ofb_top
	@status=0; \
	signoff run signoff/ofb_lane.toml -j 8 --out build/signoff/ofb_lane || status=1; \
	signoff run signoff/ofb_top.toml -j 8 --out build/signoff/ofb_top || status=1; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) -s $$check; then echo "pass $$check"; else echo "FAIL $$check"; status=1; fi; \
	done; exit $$status
