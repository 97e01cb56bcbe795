# back end of both levels: scan chains, clock trees, routing, fill, GDS and
# the lane's views, with the stamps and environment of pnr.mk

KLAYOUT ?= klayout

BACKEND_LEVELS := ofb_lane ofb_top
BACKEND_STAGES := 8_scan_chains 9_clock_tree 10_global_route 11_shift_hold 12_detail_route 12_routed_repair 12_eco 13_final
BACKEND_LANE := $(PNR_BUILD)/ofb_lane
BACKEND_TOP := $(PNR_BUILD)/ofb_top

backend_script_8_scan_chains := flow/scan_chains.tcl
backend_script_9_clock_tree := flow/clock_tree.tcl
backend_script_10_global_route := flow/global_route.tcl
backend_script_11_shift_hold := flow/shift_hold.tcl
backend_script_12_detail_route := flow/detail_route.tcl
backend_script_12_routed_repair := flow/routed_repair.tcl
backend_script_12_eco := flow/eco.tcl
backend_script_13_final := flow/final.tcl
# the top's trunk and regional gates are built by its own script
backend_script_ofb_top_9_clock_tree := flow/ofb_top/clock_trunk.tcl
backend_script = $(or $(backend_script_$(1)_$(2)),$(backend_script_$(2)))

# files that a stage script sources besides its loader and settings
backend_sourced_8_scan_chains := flow/clock_domain.tcl
backend_sourced_11_shift_hold := flow/clock_domain.tcl
# the router's own repair on extracted wires
backend_sourced_12_routed_repair := tools/routed_repair.tcl
# the ECO's sizing on extracted wires, and a level's own settings of it
# the ECO's sizing, the router's own repair, and the router's rules and the
# supply pads for short edges
backend_sourced_12_eco := tools/eco_resize.tcl tools/eco_finish.tcl flow/supply_pads.tcl tools/route_rules.tcl \
  flow/rules/short_edges.lef
backend_sourced_ofb_lane_12_eco := flow/ofb_lane/eco_settings.tcl
backend_sourced_ofb_top_12_eco := flow/ofb_top/eco_settings.tcl flow/ofb_top/clock_balance.tcl flow/ofb_top/clock_groups.tcl
# the top's clock groups, which its trunk stage balances
backend_sourced_ofb_top_9_clock_tree := flow/ofb_top/clock_groups.tcl

backend_before_8_scan_chains := 7_detail_place
backend_before_9_clock_tree := 8_scan_chains
backend_before_10_global_route := 9_clock_tree
backend_before_11_shift_hold := 10_global_route
backend_before_12_detail_route := 11_shift_hold
backend_before_12_routed_repair := 12_detail_route
backend_before_12_eco := 12_routed_repair
backend_before_13_final := 12_eco

# the scan stitch reads one corner; the later stages repair at the slow and
# fast corners, and the last one reports the typical corner too
backend_loader_8_scan_chains := flow/load.tcl
backend_corners_13_final := slow typical fast
backend_loader = $(or $(backend_loader_$(1)),flow/load_corners.tcl)
backend_corners = $(or $(backend_corners_$(1)),slow fast)

# hold between the clock domains is repaired against the shift constraints,
# with the functional ones loaded beside them for setup
backend_sdc = $(if $(filter 11_shift_hold,$(2)),constraints/$(1).shift.sdc,$(PNR_SDC_$(1)))
backend_func_sdc = $(if $(filter 11_shift_hold,$(2)),$(PNR_SDC_$(1)))
# the ECO on the routed database times hold in both modes
backend_shift_sdc = $(if $(filter 12_eco,$(2)),constraints/$(1).shift.sdc)

backend_settings = $(PNR_SETTINGS_$(1)) flow/$(1)/backend_settings.tcl

# the top's stages up to its routed repair read the lane's routed views, its
# ECO and final stage the final ones (pnr.mk)
backend_views_12_eco := final
backend_views_13_final := final
backend_views = $(or $(backend_views_$(1)),routed)

define backend_stage_rule
$(PNR_BUILD)/$(1)/$(2).stamp: FORCE $(PNR_BUILD)/$(1)/$(backend_before_$(2)).odb $(call pnr_blocks,$(1),$(call backend_views,$(2)))
	$$(call pnr_stamp,$$@,$(call backend_loader,$(2)) $(call backend_settings,$(1)) $(call backend_script,$(1),$(2)) $(backend_sourced_$(2)) $(backend_sourced_$(1)_$(2)) $(call backend_sdc,$(1),$(2)) $(call backend_func_sdc,$(1),$(2)) $(call backend_shift_sdc,$(1),$(2)) $(PNR_BUILD)/$(1)/$(backend_before_$(2)).odb $(call pnr_blocks,$(1),$(call backend_views,$(2))))

$(PNR_BUILD)/$(1)/$(2).odb: $(PNR_BUILD)/$(1)/$(2).stamp
	STAGE_INPUT=$(PNR_BUILD)/$(1)/$(backend_before_$(2)).odb CORNERS="$(call backend_corners,$(2))" \
	  ROUTED_REPAIR_HOOK=tools/routed_repair.tcl ECO_RESIZE_HOOK=tools/eco_resize.tcl ECO_FINISH_HOOK=tools/eco_finish.tcl \
	  ROUTE_RULES_HOOK=tools/route_rules.tcl \
	  $(call pnr_env,$(1),$(call backend_views,$(2))) SDC_FILE=$(call backend_sdc,$(1),$(2)) $(if $(call backend_func_sdc,$(1),$(2)),FUNC_SDC=$(call backend_func_sdc,$(1),$(2))) \
	  $(if $(call backend_shift_sdc,$(1),$(2)),SHIFT_SDC=$(call backend_shift_sdc,$(1),$(2))) \
	  $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit $(call backend_script,$(1),$(2)) \
	  > $(PNR_BUILD)/$(1)/$(2).log 2>&1 || { tail -n 30 $(PNR_BUILD)/$(1)/$(2).log; exit 1; }
endef

$(foreach level,$(BACKEND_LEVELS),$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage_rule,$(level),$(stage)))))

define backend_outputs_rule
$(PNR_BUILD)/$(1)/8_scan_chains.v $(PNR_BUILD)/$(1)/8_scan_chains.txt: $(PNR_BUILD)/$(1)/8_scan_chains.odb ;
$(PNR_BUILD)/$(1)/final.def $(PNR_BUILD)/$(1)/final.v: $(PNR_BUILD)/$(1)/13_final.odb ;
endef

$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_outputs_rule,$(level))))

# GDS, with the kit's cell layouts merged in by KLayout
BACKEND_LEFS := $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
BACKEND_GDS := $(foreach flavor,R L SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# the top takes the lane's own GDS; the register-file macros have none, and
# the LEFs are named by absolute path, since the reader counts a relative one
# from the folder of the DEF
backend_gds_lefs_ofb_top := $(abspath $(PNR_LANE_LEF)) $(foreach macro,fakeregfile_32x46 fakeregfile_128x64,$(PNR_PLATFORM)/lef/$(macro).lef)
backend_gds_files_ofb_top := $(BACKEND_LANE)/final.gds
backend_gds_empty_ofb_top := fakeregfile_.*
$(BACKEND_TOP)/final.gds: $(backend_gds_files_ofb_top)

$(foreach level,$(BACKEND_LEVELS),$(PNR_BUILD)/$(level)/final.gds): $(PNR_BUILD)/%/final.gds: $(PNR_BUILD)/%/final.def flow/gds_merge.py
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd design_def=$< -rd output=$@ \
	  -rd technology_file=$(PNR_PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(BACKEND_LEFS) $(backend_gds_lefs_$*)" \
	  -rd gds_files="$(BACKEND_GDS) $(backend_gds_files_$*)" -rd top_name=$* \
	  $(if $(backend_gds_empty_$*),-rd allow_empty='$(backend_gds_empty_$*)') \
	  > $(PNR_BUILD)/$*/final_gds.log 2>&1 || { tail -n 30 $(PNR_BUILD)/$*/final_gds.log; exit 1; }

# views of the lane, one corner a session: the final ones (14) and those of
# its routed repair (12), which the top reads up to its own routed repair
BACKEND_VIEWS := $(BACKEND_LANE)/14_ofb_lane.lef \
  $(foreach corner,slow typical fast,$(BACKEND_LANE)/14_ofb_lane_$(corner).lib)
backend_view_source_14 := 13_final
backend_view_source_12 := 12_routed_repair

define backend_views_rule
$(BACKEND_LANE)/$(1)_views.stamp: FORCE $(BACKEND_LANE)/$(backend_view_source_$(1)).odb
	$$(call pnr_stamp,$$@,flow/load.tcl $(call backend_settings,ofb_lane) flow/views.tcl $(PNR_SDC_ofb_lane) $(BACKEND_LANE)/$(backend_view_source_$(1)).odb)

$(BACKEND_LANE)/$(1)_ofb_lane_%.lib: $(BACKEND_LANE)/$(1)_views.stamp
	STAGE_INPUT=$(BACKEND_LANE)/$(backend_view_source_$(1)).odb VIEWS_STAGE=$(1) CORNER=$$* $(call pnr_env,ofb_lane) \
	  $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit flow/views.tcl \
	  > $(BACKEND_LANE)/$(1)_views_$$*.log 2>&1 || { tail -n 30 $(BACKEND_LANE)/$(1)_views_$$*.log; exit 1; }

$(BACKEND_LANE)/$(1)_ofb_lane.lef: $(BACKEND_LANE)/$(1)_ofb_lane_slow.lib
endef

$(foreach stage,14 12,$(eval $(call backend_views_rule,$(stage))))

# scan shift simulation of the stitched netlist, with the kit's cell models;
# the kit models only the RVT cells, so the LVT and SLVT names are made from
# them at run time in the build folder
SCAN_SIM_NETLIST ?= $(BACKEND_LANE)/final.v
SCAN_SIM_DIR := $(PNR_BUILD)/scan_sim
SCAN_SIM_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,\
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

$(SCAN_SIM_DIR)/models_%.v: $(SCAN_SIM_MODELS)
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e '/^primitive/,/^endprimitive/d' $^ > $@

$(SCAN_SIM_DIR)/chains.f: $(BACKEND_LANE)/8_scan_chains.txt
	@mkdir -p $(@D)
	awk '$$1 == "chain" { print "+chain_length_" $$2 "=" $$4 }' $< > $@

.PHONY: scan-sim-ofb_lane
scan-sim-ofb_lane: $(SCAN_SIM_NETLIST) $(SCAN_SIM_DIR)/chains.f $(SCAN_SIM_DIR)/models_L.v $(SCAN_SIM_DIR)/models_SL.v
	$(POPPY) sim --timescale 1ns/1ps -nospecify $(addprefix -v ,$(SCAN_SIM_MODELS) $(SCAN_SIM_DIR)/models_L.v $(SCAN_SIM_DIR)/models_SL.v) \
	  $(SCAN_SIM_NETLIST) tests/scan/ofb_lane_scan_tb.sv --top ofb_lane_scan_tb --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) -f $(SCAN_SIM_DIR)/chains.f > $(SCAN_SIM_DIR)/scan_sim.log 2>&1 \
	  || { tail -n 20 $(SCAN_SIM_DIR)/scan_sim.log; exit 1; }
	@tail -n 1 $(SCAN_SIM_DIR)/scan_sim.log | grep -x "SCAN PASS"

# the top shifts its own four chains and the three of every lane, through
# the routed netlists of both levels; lane i's chain k is the top's 4 + 3i + k,
# one shift longer than the lane's stitch report for the top's register at
# its end, which does not invert
SCAN_SIM_TOP_NETLISTS ?= $(BACKEND_TOP)/final.v $(BACKEND_LANE)/final.v models/fakeregfile_32x46.v models/fakeregfile_128x64.v

$(SCAN_SIM_DIR)/chains_ofb_top.f: $(BACKEND_TOP)/8_scan_chains.txt $(BACKEND_LANE)/8_scan_chains.txt
	@mkdir -p $(@D)
	awk 'FNR == NR && $$1 == "chain" { print "+chain_length_" $$2 "=" $$4; print "+chain_inversions_" $$2 "=" $$4; own++ } \
	  FNR != NR && $$1 == "chain" { for (lane = 0; lane < 8; lane++) { \
	    print "+chain_length_" own + 3 * lane + $$2 "=" $$4 + 1; print "+chain_inversions_" own + 3 * lane + $$2 "=" $$4 } }' $^ > $@

.PHONY: scan-sim-ofb_top
scan-sim-ofb_top: $(SCAN_SIM_TOP_NETLISTS) $(SCAN_SIM_DIR)/chains_ofb_top.f $(SCAN_SIM_DIR)/models_L.v $(SCAN_SIM_DIR)/models_SL.v
	$(POPPY) sim --timescale 1ns/1ps -nospecify $(addprefix -v ,$(SCAN_SIM_MODELS) $(SCAN_SIM_DIR)/models_L.v $(SCAN_SIM_DIR)/models_SL.v) \
	  $(SCAN_SIM_TOP_NETLISTS) tests/scan/ofb_top_scan_tb.sv --top ofb_top_scan_tb --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) -f $(SCAN_SIM_DIR)/chains_ofb_top.f > $(SCAN_SIM_DIR)/scan_sim_top.log 2>&1 \
	  || { tail -n 20 $(SCAN_SIM_DIR)/scan_sim_top.log; exit 1; }
	@grep -v '^poppy: ' $(SCAN_SIM_DIR)/scan_sim_top.log | tail -n 1 | grep -x "SCAN PASS"

# link ports of the routed lane against their clock pins, one corner a session
PHY_TIMING_DIR := $(PNR_BUILD)/phy_pin_timing

.PHONY: phy-pin-timing
phy-pin-timing: $(BACKEND_LANE)/13_final.odb
	@mkdir -p $(PHY_TIMING_DIR)
	@status=0; for corner in slow fast; do \
	  STAGE_INPUT=$< CORNER=$$corner REPORT_DIR=$(PHY_TIMING_DIR) $(call pnr_env,ofb_lane) \
	    $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit scripts/phy_pin_timing.tcl \
	    > $(PHY_TIMING_DIR)/phy_pin_timing_$$corner.log 2>&1 || status=1; \
	  grep -E '^(transmit|receive|PHY PIN TIMING)' $(PHY_TIMING_DIR)/phy_pin_timing_$$corner.log; \
	done; exit $$status

# every net of the routed top without wire is a PHY port lying on its lane's pin
.PHONY: port-contact
port-contact: $(BACKEND_TOP)/13_final.odb
	@mkdir -p $(PNR_BUILD)/port_contact
	@STAGE_INPUT=$< $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit scripts/port_contact.tcl \
	  > $(PNR_BUILD)/port_contact/port_contact.log 2>&1; status=$$?; \
	  grep -E '^(fault|nets without wire|PORT CONTACT)' $(PNR_BUILD)/port_contact/port_contact.log; exit $$status

# a buffer behind every switching port of the top, in the lane where the port
# lies on a lane pin: the top's ports first, then the lane's pins that they meet
.PHONY: port-buffers
port-buffers: $(BACKEND_TOP)/13_final.odb $(BACKEND_LANE)/13_final.odb
	@mkdir -p $(PNR_BUILD)/port_buffers
	@status=0; for phase in top lane; do \
	  STAGE_INPUT=$(PNR_BUILD)/ofb_$$phase/13_final.odb PHASE=$$phase PIN_LIST=$(PNR_BUILD)/port_buffers/lane_pins.txt \
	    $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit scripts/port_buffers.tcl \
	    > $(PNR_BUILD)/port_buffers/port_buffers_$$phase.log 2>&1 || status=1; \
	  grep -E '^(fault|top:|lane:|faults|PORT BUFFERS)' $(PNR_BUILD)/port_buffers/port_buffers_$$phase.log; \
	  if [ $$status -ne 0 ]; then break; fi; \
	done; exit $$status

# flat timing of the routed top through the routed lanes' own cells and
# wires, one mode and corner a session
FLAT_TIMING_DIR := $(PNR_BUILD)/flat_timing

.PHONY: flat-timing
flat-timing: $(BACKEND_TOP)/13_final.odb $(BACKEND_LANE)/13_final.odb
	@mkdir -p $(FLAT_TIMING_DIR)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  STAGE_INPUT=$(BACKEND_TOP)/13_final.odb CORNER=$$corner $(call pnr_env,ofb_top) SDC_FILE=constraints/ofb_top.$$mode.sdc \
	    TOP_NETLIST=$(BACKEND_TOP)/final.v TOP_SPEF=$(BACKEND_TOP)/final.spef \
	    LANE_NETLIST=$(BACKEND_LANE)/final.v LANE_SPEF=$(BACKEND_LANE)/final.spef REPORT_DIR=$(FLAT_TIMING_DIR) \
	    $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit scripts/flat_timing.tcl \
	    > $(FLAT_TIMING_DIR)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^FLAT TIMING' $(FLAT_TIMING_DIR)/flat_timing_$${mode}_$$corner.log; \
	done; done; exit $$status

# clock targets of the routed top, flat with the routed lanes, one corner a
# session
CLOCK_REPORT_DIR := $(PNR_BUILD)/clock_report

.PHONY: clock-report
clock-report: $(BACKEND_TOP)/13_final.odb $(BACKEND_LANE)/13_final.odb
	@mkdir -p $(CLOCK_REPORT_DIR)
	@status=0; for corner in slow typical fast; do \
	  CORNER=$$corner PLATFORM_DIR=$(PNR_PLATFORM) TOP_NETLIST=$(BACKEND_TOP)/final.v TOP_SPEF=$(BACKEND_TOP)/final.spef \
	    LANE_NETLIST=$(BACKEND_LANE)/final.v LANE_SPEF=$(BACKEND_LANE)/final.spef \
	    FUNC_SDC=constraints/ofb_top.func.sdc SHIFT_SDC=constraints/ofb_top.shift.sdc \
	    $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit scripts/clock_report.tcl \
	    > $(CLOCK_REPORT_DIR)/clock_report_$$corner.log 2>&1 || status=1; \
	  tail -n 1 $(CLOCK_REPORT_DIR)/clock_report_$$corner.log; \
	done; exit $$status

# stage targets
.PHONY: $(foreach level,$(BACKEND_LEVELS),scan-$(level) clock-tree-$(level) route-$(level) final-$(level) backend-$(level)) lane-views
$(foreach level,$(BACKEND_LEVELS),scan-$(level)): scan-%: $(PNR_BUILD)/%/8_scan_chains.odb
$(foreach level,$(BACKEND_LEVELS),clock-tree-$(level)): clock-tree-%: $(PNR_BUILD)/%/9_clock_tree.odb
$(foreach level,$(BACKEND_LEVELS),route-$(level)): route-%: $(PNR_BUILD)/%/12_routed_repair.odb
$(foreach level,$(BACKEND_LEVELS),final-$(level)): final-%: $(PNR_BUILD)/%/13_final.odb $(PNR_BUILD)/%/final.gds
lane-views: $(BACKEND_VIEWS)
backend-ofb_lane: final-ofb_lane lane-views scan-sim-ofb_lane
backend-ofb_top: final-ofb_top scan-sim-ofb_top
