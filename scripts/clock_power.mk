# Clock, hold and repair power of both levels at TT on the sign-off workload

CLOCK_POWER_BUILD ?= build
CLOCK_POWER_OUT ?= $(CHECKS)/clock_power
CLOCK_POWER_NEGATIVE ?= $(NEGATIVE)/clock_power

.PHONY: clock-power test-clock-power
clock-power test-clock-power: CHECK_THREADS = 3

# The sign-off run's TT parasitics where there are some, else the layout's own.
clock_power_spef = $(firstword $(wildcard $(CLOCK_POWER_BUILD)/$(1)/signoff/parasitics/TT.spef) $(CLOCK_POWER_BUILD)/$(1)/final.spef)
clock_power_blocks = $(if $(filter alpheratz_cfo,$(1)),$(CLOCK_POWER_BUILD)/cfo_tile/cfo_tile_tt.lib)
clock_power_inputs = $(foreach design,cfo_tile alpheratz_cfo,$(CLOCK_POWER_BUILD)/$(design)/final.v \
    $(call clock_power_spef,$(design)) $(CLOCK_POWER_BUILD)/$(design)/signoff/activity/activity.tcl) \
    $(CLOCK_POWER_BUILD)/cfo_tile/cfo_tile_tt.lib

# one level: $(call clock_power,DESIGN,ACTIVITY,OUT)
clock_power = DESIGN=$(1) ACTIVITY=$(2) OUT=$(3) PLATFORM_DIR=$(CHECK_KIT) SDC=constraints/$(1).func.sdc \
    NETLIST=$(CLOCK_POWER_BUILD)/$(1)/final.v SPEF=$(call clock_power_spef,$(1)) BLOCK_LIBS='$(call clock_power_blocks,$(1))' \
    $(TIMING) scripts/clock_power.tcl

# one level inside the recipe, which sets failed
clock_power_level = log=$(CLOCK_POWER_OUT)/$(1).log; \
	$(call clock_power,$(1),$(CLOCK_POWER_BUILD)/$(1)/signoff/activity/activity.tcl,$(CLOCK_POWER_OUT)) > $$log 2>&1 || failed=1; \
	grep -E '^(PASS|FAIL|INFO)  |^clock power ' $$log; \
	grep -qE "^clock power $(1): [1-9][0-9]* passed, 0 failed$$" $$log || { echo "FAIL  clock power of $(1), see $$log"; failed=1; };

clock-power:
	@mkdir -p $(CLOCK_POWER_OUT); \
	before=$$($(call fingerprint,$(clock_power_inputs))); \
	failed=0; $(foreach design,cfo_tile alpheratz_cfo,$(call clock_power_level,$(design))) \
	test $$failed = 1 || $(PYTHON) scripts/clock_power.py --out $(CLOCK_POWER_OUT) --build $(CLOCK_POWER_BUILD) \
	    --limits signoff/alpheratz_cfo.limits.toml || failed=1; \
	$(call unchanged,$(clock_power_inputs),$$before); \
	exit $$failed

# The tile's activity without the clock port, the clock buffers' pins and
# every CLK and GCLK pin, a line that is no entry, and a file that is not there.
test-clock-power:
	rm -rf $(CLOCK_POWER_NEGATIVE) && mkdir -p $(CLOCK_POWER_NEGATIVE)
	grep -v -E '::so::activity\((clk|clkbuf_[^)]*|[^)]*\.G?CLK)\)' $(CLOCK_POWER_BUILD)/cfo_tile/signoff/activity/activity.tcl \
	    > $(CLOCK_POWER_NEGATIVE)/no_clock.tcl
	! $(call clock_power,cfo_tile,$(CLOCK_POWER_NEGATIVE)/no_clock.tcl,$(CLOCK_POWER_NEGATIVE)/no_clock) \
	    > $(CLOCK_POWER_NEGATIVE)/no_clock.log 2>&1
	grep '^FAIL  activity on every pin of the [0-9]* clock nets ([1-9][0-9]* pins on [1-9][0-9]* nets without)' \
	    $(CLOCK_POWER_NEGATIVE)/no_clock.log
	grep -q '^clock power cfo_tile: [0-9]* passed, [1-9][0-9]* failed' $(CLOCK_POWER_NEGATIVE)/no_clock.log
	sed '3a set_power_activity -global -density 0.1' $(CLOCK_POWER_BUILD)/cfo_tile/signoff/activity/activity.tcl \
	    > $(CLOCK_POWER_NEGATIVE)/stray.tcl
	! $(call clock_power,cfo_tile,$(CLOCK_POWER_NEGATIVE)/stray.tcl,$(CLOCK_POWER_NEGATIVE)/stray) \
	    > $(CLOCK_POWER_NEGATIVE)/stray.log 2>&1
	grep -q '^FAIL  activity: [0-9]* entries, every line read' $(CLOCK_POWER_NEGATIVE)/stray.log
	grep -qF 'unparsed line 4: set_power_activity -global -density 0.1' $(CLOCK_POWER_NEGATIVE)/stray.log
	! $(call clock_power,cfo_tile,$(CLOCK_POWER_NEGATIVE)/absent.tcl,$(CLOCK_POWER_NEGATIVE)/absent) \
	    > $(CLOCK_POWER_NEGATIVE)/absent.log 2>&1
	grep -qF 'FAIL  $(CLOCK_POWER_NEGATIVE)/absent.tcl is missing' $(CLOCK_POWER_NEGATIVE)/absent.log
