# build/ is a link to a folder under /var/cache on the working machines;
# on a clean checkout it is an ordinary folder.

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := ofb_lane ofb_top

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

# every level from a clean checkout to the furthest stage its flow reaches,
# then the sign-off of each level, lane first
.PHONY: signoff
signoff: backend-ofb_lane place-ofb_top
	signoff run signoff/ofb_lane.toml -j 8 --out build/signoff/ofb_lane
	signoff run signoff/ofb_top.toml -j 8 --out build/signoff/ofb_top
