# unit tests and the testbench runs under poppy; the sign-off runs the same
# bench under Verilator

POPPY ?= poppy
SIM_SEED ?= 1
SIM_THREADS ?= 4
STDCELL_MODELS = $(addprefix -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,\
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

UNIT_TESTS = lane/ofb_lane_loopback recv/ofb_recv_path top/ofb_top_loopback

.PHONY: unit-tests $(addprefix unit-,$(notdir $(UNIT_TESTS)))
unit-tests: $(addprefix unit-,$(notdir $(UNIT_TESTS)))

# each unit test prints its own pass line; a missing one fails
define unit_test_rule
unit-$(notdir $(1)):
	@mkdir -p build/unit
	$(POPPY) sim --timescale 1ns/1ps -f tests/$(1).f $(STDCELL_MODELS) tests/$(1)_tb.sv \
	  --top $(notdir $(1))_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) > build/unit/$(notdir $(1)).log 2>&1 \
	  || { tail -20 build/unit/$(notdir $(1)).log; exit 1; }
	@grep -E -x "(BENCH )?PASS|[0-9]+ passed, 0 failed" build/unit/$(notdir $(1)).log
endef
$(foreach t,$(UNIT_TESTS),$(eval $(call unit_test_rule,$(t))))
