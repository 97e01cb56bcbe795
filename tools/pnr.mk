PNR_TOOL ?= laypnr
PNR_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PNR_PYTHON ?= $(or $(PYTHON_EXE),python3)
PNR_OPENROAD ?= openroad
PNR_BUILD ?= build

# one run takes 8 threads, two side by side (make -j2) take 4 each
PNR_THREADS ?= $(if $(filter -j%,$(MAKEFLAGS)),4,8)

PNR_LEVELS := ofb_lane ofb_top
PNR_STAGES := 1_floorplan 2_scan 3_taps 4_grid 5_pins 6_global_place 7_detail_place

pnr_script_1_floorplan = flow/$(1)/floorplan.tcl
pnr_script_2_scan = flow/scan_swap.tcl
pnr_script_3_taps = flow/taps.tcl
pnr_script_4_grid = flow/$(1)/grid.tcl
pnr_script_5_pins = flow/$(1)/pins.tcl
pnr_script_6_global_place = flow/global_place.tcl
pnr_script_7_detail_place = flow/detail_place.tcl

PNR_NETLIST_ofb_lane ?= build/ofb_lane/synth.v
PNR_NETLIST_ofb_top ?= build/ofb_top/synth.v
PNR_SDC_ofb_lane ?= constraints/ofb_lane.func.sdc
PNR_SDC_ofb_top ?= constraints/ofb_top.func.sdc
PNR_SETTINGS_ofb_lane ?= flow/ofb_lane/settings.tcl
PNR_SETTINGS_ofb_top ?= flow/ofb_top/settings.tcl

# views of the final lane, read by the top's ECO and final stage, its
# hand-off and its checks (backend.mk builds them)
PNR_LANE_LEF := $(PNR_BUILD)/ofb_lane/14_ofb_lane.lef
PNR_LANE_LIB_slow := $(PNR_BUILD)/ofb_lane/14_ofb_lane_slow.lib
PNR_LANE_LIB_typical := $(PNR_BUILD)/ofb_lane/14_ofb_lane_typical.lib
PNR_LANE_LIB_fast := $(PNR_BUILD)/ofb_lane/14_ofb_lane_fast.lib
PNR_BLOCKS_ofb_top := $(PNR_LANE_LEF) $(PNR_LANE_LIB_slow) $(PNR_LANE_LIB_typical) $(PNR_LANE_LIB_fast)

# views of the lane as its routed repair left it, read by the top's stages up
# to its own routed repair, so that the lane's ECO, a metal change, does not
# place and route the top anew; the top's ECO times the final views
PNR_LANE_ROUTED_LEF := $(PNR_BUILD)/ofb_lane/12_ofb_lane.lef
PNR_LANE_ROUTED_LIB_slow := $(PNR_BUILD)/ofb_lane/12_ofb_lane_slow.lib
PNR_LANE_ROUTED_LIB_typical := $(PNR_BUILD)/ofb_lane/12_ofb_lane_typical.lib
PNR_LANE_ROUTED_LIB_fast := $(PNR_BUILD)/ofb_lane/12_ofb_lane_fast.lib
PNR_ROUTED_BLOCKS_ofb_top := $(PNR_LANE_ROUTED_LEF) $(PNR_LANE_ROUTED_LIB_slow) $(PNR_LANE_ROUTED_LIB_typical) \
  $(PNR_LANE_ROUTED_LIB_fast)

# a stage's block views: the final ones, or with "routed" the routed ones
pnr_blocks = $(if $(filter routed,$(2)),$(PNR_ROUTED_BLOCKS_$(1)),$(PNR_BLOCKS_$(1)))
pnr_block_view = $(if $(filter routed,$(2)),$(PNR_LANE_ROUTED_$(1)),$(PNR_LANE_$(1)))

pnr_before_2_scan := 1_floorplan
pnr_before_3_taps := 2_scan
pnr_before_4_grid := 3_taps
pnr_before_5_pins := 4_grid
pnr_before_6_global_place := 5_pins
pnr_before_7_detail_place := 6_global_place
pnr_previous = $(if $(pnr_before_$(2)),$(PNR_BUILD)/$(1)/$(pnr_before_$(2)).odb,$(PNR_NETLIST_$(1)))

pnr_env = DESIGN=$(1) RESULTS_DIR=$(PNR_BUILD)/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PNR_PLATFORM) \
  SETTINGS=$(PNR_SETTINGS_$(1)) NETLIST=$(PNR_NETLIST_$(1)) SDC_FILE=$(PNR_SDC_$(1)) \
  $(if $(PNR_BLOCKS_$(1)),BLOCK_LEF=$(call pnr_block_view,LEF,$(2)) BLOCK_LIB=$(call pnr_block_view,LIB_slow,$(2)) \
    BLOCK_LIB_SLOW=$(call pnr_block_view,LIB_slow,$(2)) BLOCK_LIB_TYPICAL=$(call pnr_block_view,LIB_typical,$(2)) \
    BLOCK_LIB_FAST=$(call pnr_block_view,LIB_fast,$(2)))

# A stage is redone only when the content of an input changes: its stamp holds
# the tool version and the sums of its inputs, and is rewritten only when one differs.
define pnr_stamp
	@mkdir -p $(dir $(1))
	@{ $(PNR_TOOL) --version; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define pnr_stage_rule
$(PNR_BUILD)/$(1)/$(2).stamp: FORCE $(call pnr_previous,$(1),$(2)) $(call pnr_blocks,$(1),routed)
	$$(call pnr_stamp,$$@,flow/load.tcl $(PNR_SETTINGS_$(1)) $(call pnr_script_$(2),$(1)) $(PNR_SDC_$(1)) $(call pnr_previous,$(1),$(2)) $(call pnr_blocks,$(1),routed))

$(PNR_BUILD)/$(1)/$(2).odb: $(PNR_BUILD)/$(1)/$(2).stamp
	$(if $(pnr_before_$(2)),STAGE_INPUT=$(call pnr_previous,$(1),$(2))) $(call pnr_env,$(1),routed) \
	  $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit $(call pnr_script_$(2),$(1)) \
	  > $(PNR_BUILD)/$(1)/$(2).log 2>&1 || { tail -n 30 $(PNR_BUILD)/$(1)/$(2).log; exit 1; }
endef

$(foreach level,$(PNR_LEVELS),$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage_rule,$(level),$(stage)))))

# pictures of the placed and the routed top, drawn by OpenROAD
$(PNR_BUILD)/ofb_top/layout_top_placed.png: $(PNR_BUILD)/ofb_top/7_detail_place.odb flow/picture.tcl
$(PNR_BUILD)/ofb_top/layout_top_routed.png: $(PNR_BUILD)/ofb_top/13_final.odb flow/picture.tcl
$(PNR_BUILD)/ofb_top/layout_top_%.png:
	QT_QPA_PLATFORM=offscreen DESIGN=ofb_top RESULTS_DIR=$(PNR_BUILD)/ofb_top PLATFORM_DIR=$(PNR_PLATFORM) \
	  BLOCK_LEF=$(PNR_LANE_LEF) PICTURE=$@ PICTURE_DEF=$(if $(filter placed,$*),$(PNR_BUILD)/ofb_top/7_detail_place.def,$(PNR_BUILD)/ofb_top/final.def) \
	  $(PNR_OPENROAD) -no_splash -exit flow/picture.tcl \
	  > $(PNR_BUILD)/ofb_top/picture_$*.log 2>&1 || { tail -n 30 $(PNR_BUILD)/ofb_top/picture_$*.log; exit 1; }

# floorplan and scan targets
check-layout-%: $(PNR_BUILD)/%/7_detail_place.odb
	$(PNR_PYTHON) scripts/check_layout.py --level $* --def $(PNR_BUILD)/$*/7_detail_place.def \
	  --start-def $(PNR_BUILD)/$*/3_taps.def \
	  --settings $(PNR_SETTINGS_$*) --limits signoff/$*.limits.toml \
	  $(if $(filter ofb_top,$*),--lane-lef $(PNR_LANE_LEF) --lane-limits signoff/ofb_lane.limits.toml)

place-%: $(PNR_BUILD)/%/7_detail_place.odb ;

place: place-ofb_lane place-ofb_top

check-layout: check-layout-ofb_lane check-layout-ofb_top

layout-picture: $(PNR_BUILD)/ofb_top/layout_top_placed.png $(PNR_BUILD)/ofb_top/layout_top_routed.png

.PHONY: place check-layout layout-picture FORCE
.DELETE_ON_ERROR:

# the README's copies, scaled down with ImageMagick
doc/layout_top_%.png: $(PNR_BUILD)/ofb_top/layout_top_%.png
	convert $< -resize 1000x $@
