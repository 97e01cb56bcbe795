# every rule that names the synthesis, layout, simulation and equivalence
# tools is in this folder; the top Makefile includes this file only

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/eqcheck.mk
-include tools/backend.mk
include tools/handoff.mk
