# synthesis of each level with gatesyn, run from the repository root

GATESYN ?= gatesyn
PYTHON ?= python3

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LANE_RTL = $(call design_files,designs/ofb_lane.json)
TOP_RTL = $(call design_files,design.json)

NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach flavour,RVT LVT SLVT,\
  $(NLDM)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
  $(NLDM)/fakeregfile_32x46.lib $(NLDM)/fakeregfile_128x64.lib

SYNTH_SCRIPT = tools/synth.tcl tools/synth.mk /opt/signoff/sdc.tcl $(SYNTH_LIBS)

.PHONY: synth synth-lane synth-top FORCE
synth: synth-lane synth-top
synth-lane: build/ofb_lane/synth.v build/ofb_lane/synth_flavours.txt
synth-top: build/ofb_top/synth.v build/ofb_top/synth_flavours.txt

# A stamp holds the tool version and the hashes of every input. It is rewritten only
# when that content changes, so a touched but unchanged file redoes nothing.
define stamp
	@mkdir -p $(@D)
	@{ $(or $(2),$(GATESYN)) --version; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build/ofb_lane/synth.stamp: FORCE
	$(call stamp,$(LANE_RTL) constraints/ofb_lane.func.sdc $(SYNTH_SCRIPT))

# The lane's slow timing view, once the layout has written it, times the lane in the
# top; until then the lane is a black box with guessed port times.
LANE_VIEW = $(wildcard build/ofb_lane/ofb_lane_slow.lib)

build/ofb_top/synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) constraints/ofb_top.func.sdc $(SYNTH_SCRIPT) $(LANE_VIEW))

build/ofb_lane/synth.v: build/ofb_lane/synth.stamp
	rm -rf $(@D)/stages
	$(GATESYN) tools/synth.tcl ofb_lane $(@D) constraints/ofb_lane.func.sdc $(LANE_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-9]|PROOF-001' $(@D)/synth.log

build/ofb_top/synth.v: build/ofb_top/synth.stamp
	rm -rf $(@D)/stages
	$(GATESYN) tools/synth.tcl ofb_top $(@D) constraints/ofb_top.func.sdc -blackbox ofb_lane $(addprefix -block_lib ,$(LANE_VIEW)) $(TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-9]|PROOF-001' $(@D)/synth.log

# cells by threshold flavour; SLVT is held to 28% of the cells
build/%/synth_flavours.txt: build/%/synth.v
	awk -f tools/flavours.awk $(@D)/synth_cells.txt | tee $@
