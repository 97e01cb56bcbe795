# lane back end: scan chains, clock trees, routing, fill, GDS and the lane's
# views, with the stamps and environment of pnr.mk

KLAYOUT ?= klayout

BACKEND_STAGES := 8_scan_chains 9_clock_tree 10_global_route 11_shift_hold 12_detail_route 13_final
BACKEND_LANE := $(PNR_BUILD)/ofb_lane

backend_script_8_scan_chains := flow/scan_chains.tcl
backend_script_9_clock_tree := flow/clock_tree.tcl
backend_script_10_global_route := flow/global_route.tcl
backend_script_11_shift_hold := flow/shift_hold.tcl
backend_script_12_detail_route := flow/detail_route.tcl
backend_script_13_final := flow/final.tcl

backend_before_8_scan_chains := 7_detail_place
backend_before_9_clock_tree := 8_scan_chains
backend_before_10_global_route := 9_clock_tree
backend_before_11_shift_hold := 10_global_route
backend_before_12_detail_route := 11_shift_hold
backend_before_13_final := 12_detail_route

# the scan stitch reads one corner; the later stages repair at the slow and
# fast corners, and the last one reports the typical corner too
backend_loader_8_scan_chains := flow/load.tcl
backend_corners_13_final := slow typical fast
backend_loader = $(or $(backend_loader_$(1)),flow/load_corners.tcl)
backend_corners = $(or $(backend_corners_$(1)),slow fast)

# hold between the clock domains is repaired against the shift constraints
backend_sdc_11_shift_hold := constraints/ofb_lane.shift.sdc
backend_sdc = $(or $(backend_sdc_$(1)),$(PNR_SDC_ofb_lane))

BACKEND_SETTINGS := $(PNR_SETTINGS_ofb_lane) flow/ofb_lane/backend_settings.tcl

define backend_stage_rule
$(BACKEND_LANE)/$(1).stamp: FORCE $(BACKEND_LANE)/$(backend_before_$(1)).odb
	$$(call pnr_stamp,$$@,$(call backend_loader,$(1)) $(BACKEND_SETTINGS) $(backend_script_$(1)) $(call backend_sdc,$(1)) $(BACKEND_LANE)/$(backend_before_$(1)).odb)

$(BACKEND_LANE)/$(1).odb: $(BACKEND_LANE)/$(1).stamp
	STAGE_INPUT=$(BACKEND_LANE)/$(backend_before_$(1)).odb CORNERS="$(call backend_corners,$(1))" \
	  $(call pnr_env,ofb_lane) SDC_FILE=$(call backend_sdc,$(1)) \
	  $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit $(backend_script_$(1)) \
	  > $(BACKEND_LANE)/$(1).log 2>&1 || { tail -n 30 $(BACKEND_LANE)/$(1).log; exit 1; }
endef

$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage_rule,$(stage))))

$(BACKEND_LANE)/8_scan_chains.v $(BACKEND_LANE)/8_scan_chains.txt: $(BACKEND_LANE)/8_scan_chains.odb ;
$(BACKEND_LANE)/final.def $(BACKEND_LANE)/final.v: $(BACKEND_LANE)/13_final.odb ;

# GDS, with the kit's cell layouts merged in by KLayout
BACKEND_LEFS := $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
BACKEND_GDS := $(foreach flavor,R L SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(BACKEND_LANE)/final.gds: $(BACKEND_LANE)/final.def flow/gds_merge.py
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd design_def=$(BACKEND_LANE)/final.def -rd output=$@ \
	  -rd technology_file=$(PNR_PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(BACKEND_LEFS)" \
	  -rd gds_files="$(BACKEND_GDS)" -rd top_name=ofb_lane \
	  > $(BACKEND_LANE)/final_gds.log 2>&1 || { tail -n 30 $(BACKEND_LANE)/final_gds.log; exit 1; }

# views of the routed lane, one corner a session
BACKEND_VIEWS := $(BACKEND_LANE)/14_ofb_lane.lef \
  $(foreach corner,slow typical fast,$(BACKEND_LANE)/14_ofb_lane_$(corner).lib)

$(BACKEND_LANE)/14_views.stamp: FORCE $(BACKEND_LANE)/13_final.odb
	$(call pnr_stamp,$@,flow/load.tcl $(BACKEND_SETTINGS) flow/views.tcl $(PNR_SDC_ofb_lane) $(BACKEND_LANE)/13_final.odb)

$(BACKEND_LANE)/14_ofb_lane_%.lib: $(BACKEND_LANE)/14_views.stamp
	STAGE_INPUT=$(BACKEND_LANE)/13_final.odb CORNER=$* $(call pnr_env,ofb_lane) \
	  $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit flow/views.tcl \
	  > $(BACKEND_LANE)/14_views_$*.log 2>&1 || { tail -n 30 $(BACKEND_LANE)/14_views_$*.log; exit 1; }

$(BACKEND_LANE)/14_ofb_lane.lef: $(BACKEND_LANE)/14_ofb_lane_slow.lib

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

# stage targets
.PHONY: scan-ofb_lane clock-tree-ofb_lane route-ofb_lane final-ofb_lane lane-views backend-ofb_lane
scan-ofb_lane: $(BACKEND_LANE)/8_scan_chains.odb
clock-tree-ofb_lane: $(BACKEND_LANE)/9_clock_tree.odb
route-ofb_lane: $(BACKEND_LANE)/12_detail_route.odb
final-ofb_lane: $(BACKEND_LANE)/13_final.odb $(BACKEND_LANE)/final.gds
lane-views: $(BACKEND_VIEWS)
backend-ofb_lane: final-ofb_lane lane-views scan-sim-ofb_lane
