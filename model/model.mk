MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_LIMIT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# bounds of each link run, as constants of model/link.m
LINK_RUNS := faults resets core down reset-down core-down down-loss up-loss down-repeat
link-faults_BOUNDS := FAULTS=1 RESETS=0 CORE_RESETS=0 DOWNS=0 UPS=0
link-resets_BOUNDS := FAULTS=1 RESETS=1 CORE_RESETS=0 DOWNS=0 UPS=0
link-core_BOUNDS := FAULTS=0 RESETS=0 CORE_RESETS=1 DOWNS=0 UPS=0
link-down_BOUNDS := FAULTS=0 RESETS=0 CORE_RESETS=0 DOWNS=1 UPS=1
link-reset-down_BOUNDS := FAULTS=0 RESETS=1 CORE_RESETS=0 DOWNS=1 UPS=0
# a CONFIG word lost to a reset of lane M: LANE_DOWN or its reply, then
# LANE_UP after a lane down that completes
link-down-loss_BOUNDS := FAULTS=0 RESETS=0 CORE_RESETS=0 DOWNS=1 UPS=0 CONFIG_LOSSES=1 CONFIG_REPEATS=1 REPEAT_AFTER_LOSS=true
link-up-loss_BOUNDS := FAULTS=0 RESETS=0 CORE_RESETS=0 DOWNS=1 UPS=1 CONFIG_LOSSES=1 LOSE_DOWN=false CONFIG_REPEATS=1 REPEAT_AFTER_LOSS=true
# a LANE_DOWN repeated on a third lane, which can reach the far end before the
# reply has left it, or after LANE_UP
link-down-repeat_BOUNDS := FAULTS=0 RESETS=0 CORE_RESETS=0 DOWNS=1 UPS=1 CONFIG_REPEATS=1 REPEAT_LANE=true DOWN_DIE_0=true SKID=1
# the core reset of die 0 alone, which the symmetry of the model allows, at
# the far end's counts and with a far skid depth of 1, to stay within the time
# limit
link-core-down_BOUNDS := FAULTS=0 RESETS=0 CORE_RESETS=1 DOWNS=1 UPS=0 RESET_DIE_0=true RESET_OFFSETS=false SKID=1
# a core reset of each die, die 0 first, with lane M and no lane down, so that
# a notice of the far reset can arrive on either lane; the receive clear is
# checked against the flits of both resets
LINK_RUNS += core-each
link-core-each_BOUNDS := FAULTS=0 RESETS=0 CORE_RESETS=2 DOWNS=0 UPS=0 MAPPED_LANE=true RESET_EACH_DIE=true RESET_OFFSETS=false RESET_FLUSH=true CLEAR_CHECK=true

MODEL_RUNS := $(LINK_RUNS:%=link-%) receive

model_bound = -e 's/^  $(word 1,$(subst =, ,$(1))): .*/  $(word 1,$(subst =, ,$(1))): $(word 2,$(subst =, ,$(1)));/'

.PHONY: model
.SECONDARY: $(foreach r,$(MODEL_RUNS),$(MODEL_BUILD)/$(r).m $(MODEL_BUILD)/$(r).c $(MODEL_BUILD)/$(r).bin)
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)
	@grep -H "states, " $^

$(MODEL_BUILD)/link-%.m: model/link.m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed $(foreach b,$(link-$*_BOUNDS),$(call model_bound,$(b))) $< > $@

$(MODEL_BUILD)/receive.m: model/receive.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

# The link model checks progress with its own drain rule, and a lane left
# down with every budget spent is a legal resting state.
$(MODEL_BUILD)/link-%.c: $(MODEL_BUILD)/link-%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/receive.c: $(MODEL_BUILD)/receive.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that errs, times out or ends without the verifier's verdict fails.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@rm -f $@
	timeout $(MODEL_LIMIT) ./$< > $@.part 2>&1 || { tail -n 60 $@.part; exit 1; }
	@grep -q "No error found" $@.part || { tail -n 60 $@.part; exit 1; }
	@mv $@.part $@
