# hand-off views of both levels from the final databases, with the stamps and
# environment of pnr.mk; every tool session loads one level, mode and corner

HANDOFF_DIR := $(PNR_BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_RUN ?=

# the slow corner's SDC carries the plain name, the others their corner
handoff_sdc_name = $(1).$(2)$(if $(filter slow,$(3)),,.$(3)).sdc

# the top reads each lane by its own corner's view
handoff_blocks_ofb_top = $(PNR_LANE_LEF) $(PNR_LANE_LIB_$(1))
handoff_env = DESIGN=$(1) RESULTS_DIR=$(PNR_BUILD)/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PNR_PLATFORM) \
  SETTINGS=$(PNR_SETTINGS_$(1)) STAGE_INPUT=$(PNR_BUILD)/$(1)/13_final.odb SPEF_FILE=$(PNR_BUILD)/$(1)/final.spef \
  HANDOFF_DIR=$(HANDOFF_DIR)/$(1) CORNER=$(2) \
  $(if $(handoff_blocks_$(1)),BLOCK_LEF=$(PNR_LANE_LEF) BLOCK_LIB=$(PNR_LANE_LIB_$(2)))
handoff_inputs = flow/load.tcl $(PNR_SETTINGS_$(1)) $(PNR_BUILD)/$(1)/13_final.odb $(PNR_BUILD)/$(1)/final.spef \
  $(call handoff_blocks_$(1),$(2))

$(foreach level,$(PNR_LEVELS),$(PNR_BUILD)/$(level)/final.spef): $(PNR_BUILD)/%/final.spef: $(PNR_BUILD)/%/13_final.odb ;

define handoff_level_rule
# layout and parasitics, copied from the final stage
$(HANDOFF_DIR)/$(1)/$(1).gds: $(PNR_BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).%.spef: $(PNR_BUILD)/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# netlists, and the abstract of the top
$(HANDOFF_DIR)/$(1)/netlist.stamp: FORCE $(call handoff_inputs,$(1),slow)
	$$(call pnr_stamp,$$@,flow/handoff_netlist.tcl $(PNR_SDC_$(1)) $(call handoff_inputs,$(1),slow))

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).physical.v: $(HANDOFF_DIR)/$(1)/netlist.stamp
	$(call handoff_env,$(1),slow) SDC_FILE=$(PNR_SDC_$(1)) $(if $(filter ofb_top,$(1)),ABSTRACT_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef) \
	  $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit flow/handoff_netlist.tcl \
	  > $(HANDOFF_DIR)/$(1)/netlist.log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/$(1)/netlist.log; exit 1; }
endef

define handoff_view_rule
# timing view, one mode and corner a session
$(HANDOFF_DIR)/$(1)/views_$(2)_$(3).stamp: FORCE $(call handoff_inputs,$(1),$(3))
	$$(call pnr_stamp,$$@,flow/handoff_views.tcl constraints/$(1).$(2).sdc $(call handoff_inputs,$(1),$(3)))

$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).lib: $(HANDOFF_DIR)/$(1)/views_$(2)_$(3).stamp
	$(call handoff_env,$(1),$(3)) MODE=$(2) SDC_FILE=constraints/$(1).$(2).sdc \
	  $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit flow/handoff_views.tcl \
	  > $(HANDOFF_DIR)/$(1)/views_$(2)_$(3).log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/$(1)/views_$(2)_$(3).log; exit 1; }

# stand-alone SDC with literal port budgets
$(HANDOFF_DIR)/$(1)/sdc_$(2)_$(3).stamp: FORCE $(call handoff_inputs,$(1),$(3))
	$$(call pnr_stamp,$$@,flow/handoff_sdc.tcl constraints/$(1).$(2).sdc $(call handoff_inputs,$(1),$(3)))

$(HANDOFF_DIR)/$(1)/$(call handoff_sdc_name,$(1),$(2),$(3)): $(HANDOFF_DIR)/$(1)/sdc_$(2)_$(3).stamp
	$(call handoff_env,$(1),$(3)) MODE=$(2) MODE_SDC=constraints/$(1).$(2).sdc OUTPUT_SDC=$$@ \
	  $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit flow/handoff_sdc.tcl \
	  > $(HANDOFF_DIR)/$(1)/sdc_$(2)_$(3).log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/$(1)/sdc_$(2)_$(3).log; exit 1; }

# port slacks under the mode SDC and under its hand-off copy
$(HANDOFF_DIR)/$(1)/check_$(2)_$(3).stamp: FORCE $(HANDOFF_DIR)/$(1)/$(call handoff_sdc_name,$(1),$(2),$(3)) $(call handoff_inputs,$(1),$(3))
	$$(call pnr_stamp,$$@,scripts/port_slacks.tcl scripts/compare_port_slacks.py constraints/$(1).$(2).sdc \
	  $(HANDOFF_DIR)/$(1)/$(call handoff_sdc_name,$(1),$(2),$(3)) $(call handoff_inputs,$(1),$(3)))

$(HANDOFF_DIR)/$(1)/check_$(2)_$(3).txt: $(HANDOFF_DIR)/$(1)/check_$(2)_$(3).stamp
	$(call handoff_env,$(1),$(3)) SDC_FILE=constraints/$(1).$(2).sdc SLACK_FILE=$(HANDOFF_DIR)/$(1)/slacks_$(2)_$(3)_mode.txt \
	  $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit scripts/port_slacks.tcl \
	  > $(HANDOFF_DIR)/$(1)/slacks_$(2)_$(3)_mode.log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/$(1)/slacks_$(2)_$(3)_mode.log; exit 1; }
	$(call handoff_env,$(1),$(3)) SDC_FILE=$(HANDOFF_DIR)/$(1)/$(call handoff_sdc_name,$(1),$(2),$(3)) SLACK_FILE=$(HANDOFF_DIR)/$(1)/slacks_$(2)_$(3)_handoff.txt \
	  $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit scripts/port_slacks.tcl \
	  > $(HANDOFF_DIR)/$(1)/slacks_$(2)_$(3)_handoff.log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/$(1)/slacks_$(2)_$(3)_handoff.log; exit 1; }
	$(PNR_PYTHON) scripts/compare_port_slacks.py --label "$(1) $(2) $(3)" $(HANDOFF_DIR)/$(1)/slacks_$(2)_$(3)_mode.txt \
	  $(HANDOFF_DIR)/$(1)/slacks_$(2)_$(3)_handoff.txt > $$@.new || { cat $$@.new; rm $$@.new; exit 1; }
	mv $$@.new $$@
	@tail -n 1 $$@
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call handoff_level_rule,$(level))))
$(foreach level,$(PNR_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_view_rule,$(level),$(mode),$(corner))))))

$(HANDOFF_DIR)/ofb_top/ofb_top.lef: $(HANDOFF_DIR)/ofb_top/ofb_top.v ;

# the lane's abstract as the top reads it
$(HANDOFF_DIR)/ofb_lane/ofb_lane.lef: $(PNR_LANE_LEF)
	@mkdir -p $(@D)
	cp $< $@

handoff_views = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef \
  $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1).$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_DIR)/$(1)/$(1).$(mode).$(corner).lib $(HANDOFF_DIR)/$(1)/$(call handoff_sdc_name,$(1),$(mode),$(corner))))
handoff_checks = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/check_$(mode)_$(corner).txt))

HANDOFF_FILES := $(foreach level,$(PNR_LEVELS),$(call handoff_views,$(level)))
HANDOFF_CHECKS := $(foreach level,$(PNR_LEVELS),$(call handoff_checks,$(level)))

$(HANDOFF_DIR)/MANIFEST.txt: FORCE $(HANDOFF_FILES) $(HANDOFF_CHECKS)
	HANDOFF_RUN="$(HANDOFF_RUN)" scripts/handoff_manifest.sh $(HANDOFF_DIR) $(PNR_BUILD) $(HANDOFF_FILES) > $@.new
	mv $@.new $@

.PHONY: handoff
handoff: final-ofb_lane lane-views final-ofb_top $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_CHECKS) | grep '^SDC CHECK'
	@echo "hand-off views in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/MANIFEST.txt"
