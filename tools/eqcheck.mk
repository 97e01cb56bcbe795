# equivalence of each synthesized netlist against its RTL, with the variables of synth.mk

EQCHECK ?= eqcheck

LANE_CLOCKS = clk_core clk_tx clk_rx clk_scan
TOP_CLOCKS = clk_core clk_scan $(foreach lane,0 1 2 3 4 5 6 7,clk_tx_$(lane) clk_rx_$(lane))

.PHONY: eqcheck eqcheck-lane eqcheck-top
eqcheck: eqcheck-lane eqcheck-top
eqcheck-lane: build/eq_lane/passed
eqcheck-top: build/eq_top/passed

comma = ,
quoted = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the
# real build folder with the reference, netlist and stages one level down
define equivalence
	rm -rf $@ $(@D)/in
	mkdir -p $(@D)/in
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(4) --findings $(@D)/in/findings.txt -o $(@D)/in/ref.v $(3) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	cp $(7) $(@D)/in/net.v
	cp -r $(2)/stages $(@D)/in/stages
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(call quoted,$(SYNTH_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(6)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call quoted,$(5))]"; \
	  echo "control_rule: off"; \
	  $(if $(8),echo "constants: {$(8)}";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -15 eqcheck.out; exit 1; }
	grep -h 'Verdict' $(@D)/eqcheck.out | tee $@
endef

build/eq_lane/eqcheck.stamp: FORCE | build/ofb_lane/synth.v
	$(call stamp,build/ofb_lane/synth.v $(LANE_RTL) tools/eqcheck.mk,$(EQCHECK))

build/eq_top/eqcheck.stamp: FORCE | build/ofb_top/synth.v
	$(call stamp,build/ofb_top/synth.v $(TOP_RTL) tools/eqcheck.mk,$(EQCHECK))

build/eq_lane/passed: build/eq_lane/eqcheck.stamp
	$(call equivalence,ofb_lane,build/ofb_lane,$(LANE_RTL),,$(LANE_CLOCKS),free,build/ofb_lane/synth.v)

build/eq_top/passed: build/eq_top/eqcheck.stamp
	$(call equivalence,ofb_top,build/ofb_top,$(TOP_RTL),--blackbox ofb_lane,$(TOP_CLOCKS),free,build/ofb_top/synth.v)

# the placed lane, scan flops swapped in, against the RTL with scan_en held low
.PHONY: eqcheck-lane-placed
eqcheck-lane-placed: build/eq_lane_placed/passed

build/eq_lane_placed/eqcheck.stamp: FORCE | build/ofb_lane/7_detail_place.v
	$(call stamp,build/ofb_lane/7_detail_place.v $(LANE_RTL) tools/eqcheck.mk,$(EQCHECK))

build/ofb_lane/7_detail_place.v: build/ofb_lane/7_detail_place.odb ;

build/eq_lane_placed/passed: build/eq_lane_placed/eqcheck.stamp
	$(call equivalence,ofb_lane,build/ofb_lane,$(LANE_RTL),,$(LANE_CLOCKS),free,build/ofb_lane/7_detail_place.v,scan_en: 0)
