# unit tests and the testbench runs under poppy; the sign-off runs the same
# bench under Verilator

POPPY ?= poppy
SIM_SEED ?= 1
SIM_THREADS ?= 4
STDCELL_MODELS = $(addprefix -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,\
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

UNIT_TESTS = lane/ofb_lane_loopback recv/ofb_recv_path top/ofb_top_loopback lane_down/ofb_lane_down send/ofb_send_detour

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

# the testbench: every run of design.json, each judged by its exit code and
# its last line
# BENCH_MISSES holds runs that fail for a known fault and stay out of
# design.json until it is fixed. Each is run and reported as a listed miss
# without failing the target, and one that passes fails it, so that it is
# moved into design.json.
BENCH_PERIOD_NS ?= 0.941
BENCH_MISSES :=
json_list = $(shell python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join($(1)))')
BENCH_SOURCES = $(call json_list,d["files"]) models/fakeregfile_32x46.v models/fakeregfile_128x64.v $(call json_list,d["bench"]["files"])

bench_run = $(POPPY) sim --timescale 1ns/1ps $(STDCELL_MODELS) $(BENCH_SOURCES) --top ofb_tb --seed $(SIM_SEED) \
  --threads $(SIM_THREADS) $$args +period_ns=$(BENCH_PERIOD_NS) > build/bench_runs/$$name.log 2>&1; \
  rc=$$?; last=$$(tail -n 1 build/bench_runs/$$name.log)

.PHONY: bench
bench:
	@mkdir -p build/bench_runs
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	  $(bench_run); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "pass $$args"; else echo "FAIL $$args (exit $$rc)"; status=1; fi; \
	done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	for args in $(BENCH_MISSES); do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	  $(bench_run); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "FAIL $$args passes but is a listed miss"; status=1; \
	  else echo "miss $$args (listed)"; fi; \
	done; \
	exit $$status

# four-state runs of each gate netlist after reset, with the kit's cell
# models as the scan shift simulation reads them
# backend.mk, which makes those models, is included after this file, so they
# are named by path here and its list is expanded only when a rule runs.
XPROP_DIR := $(PNR_BUILD)/xprop
XPROP_NETLIST_ofb_lane ?= $(PNR_BUILD)/ofb_lane/final.v
XPROP_NETLIST_ofb_top ?= $(PNR_BUILD)/ofb_top/final.v $(PNR_BUILD)/ofb_lane/final.v
XPROP_VT_MODELS := $(PNR_BUILD)/scan_sim/models_L.v $(PNR_BUILD)/scan_sim/models_SL.v

define xprop_rule
.PHONY: xprop-$(1)
xprop-$(1): $(XPROP_NETLIST_$(1)) $(XPROP_VT_MODELS)
	@mkdir -p $(XPROP_DIR)
	$(POPPY) sim --timescale 1ns/1ps -nospecify $$(addprefix -v ,$$(SCAN_SIM_MODELS) $(XPROP_VT_MODELS)) \
	  $(XPROP_NETLIST_$(1)) -f tests/xprop/$(1)_xprop.f --top $(1)_xprop_tb --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) > $(XPROP_DIR)/xprop_$(1).log 2>&1 || { tail -n 30 $(XPROP_DIR)/xprop_$(1).log; exit 1; }
	@grep -v '^poppy: ' $(XPROP_DIR)/xprop_$(1).log | tail -n 1 | grep -x PASS
endef
$(foreach level,ofb_lane ofb_top,$(eval $(call xprop_rule,$(level))))
