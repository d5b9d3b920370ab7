# Power of both levels by unit, kind and cell class at TT on the sign-off workload

POWER_SPLIT_BUILD ?= build
POWER_SPLIT_OUT ?= $(CHECKS)/power_split
POWER_SPLIT_NEGATIVE ?= $(NEGATIVE)/power_split

.PHONY: power-split test-power-split
power-split test-power-split: CHECK_THREADS = 3

power_split_inputs = $(foreach design,cfo_tile alpheratz_cfo,$(addprefix $(POWER_SPLIT_BUILD)/$(design)/,final.v \
    signoff/power/instances.tsv signoff/activity/activity.tcl signoff/report.json)) \
    $(POWER_SPLIT_BUILD)/cfo_tile/cfo_tile_tt.lib signoff/alpheratz_cfo.limits.toml

# one level: $(call power_split,DESIGN,OUT) and any file options after it
power_split = $(PYTHON) scripts/power_split.py --design $(1) --build $(POWER_SPLIT_BUILD) --out $(2) \
    --kit $(CHECK_KIT) --limits signoff/alpheratz_cfo.limits.toml

power-split:
	@mkdir -p $(POWER_SPLIT_OUT); \
	before=$$($(call fingerprint,$(power_split_inputs))); \
	failed=0; \
	for design in cfo_tile alpheratz_cfo; do \
	    log=$(POWER_SPLIT_OUT)/$$design.log; \
	    $(call power_split,$$design,$(POWER_SPLIT_OUT)) > $$log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL)  |^power split ' $$log; \
	    grep -qE "^power split $$design: [1-9][0-9]* passed, 0 failed$$" $$log \
	        || { echo "FAIL  power split of $$design, see $$log"; failed=1; }; \
	done; \
	$(call unchanged,$(power_split_inputs),$$before); \
	exit $$failed

# The tile with one register renamed out of every unit, in the netlist and
# the instance table alike, and with one row of the table cut short.
power_split_tile = $(POWER_SPLIT_BUILD)/cfo_tile
test-power-split:
	rm -rf $(POWER_SPLIT_NEGATIVE) && mkdir -p $(POWER_SPLIT_NEGATIVE)
	sed 's/\\estimate_last\$$_DFF_P_ /\\stray_flop$$_DFF_P_ /' $(power_split_tile)/final.v > $(POWER_SPLIT_NEGATIVE)/renamed.v
	sed 's/^estimate_last\$$_DFF_P_\t/stray_flop$$_DFF_P_\t/' $(power_split_tile)/signoff/power/instances.tsv \
	    > $(POWER_SPLIT_NEGATIVE)/renamed.tsv
	! $(call power_split,cfo_tile,$(POWER_SPLIT_NEGATIVE)/renamed) --netlist $(POWER_SPLIT_NEGATIVE)/renamed.v \
	    --instances $(POWER_SPLIT_NEGATIVE)/renamed.tsv > $(POWER_SPLIT_NEGATIVE)/renamed.log 2>&1
	grep '^FAIL  every instance in a unit and a class (1 not)' $(POWER_SPLIT_NEGATIVE)/renamed.log
	grep -qF 'stray_flop$$_DFF_P_: register in no unit' $(POWER_SPLIT_NEGATIVE)/renamed.log
	grep -q '^power split cfo_tile: [0-9]* passed, [1-9][0-9]* failed' $(POWER_SPLIT_NEGATIVE)/renamed.log
	sed '100s/\t[^\t]*$$//' $(power_split_tile)/signoff/power/instances.tsv > $(POWER_SPLIT_NEGATIVE)/short.tsv
	! $(call power_split,cfo_tile,$(POWER_SPLIT_NEGATIVE)/short) --instances $(POWER_SPLIT_NEGATIVE)/short.tsv \
	    > $(POWER_SPLIT_NEGATIVE)/short.log 2>&1
	grep '^FAIL  instance table: [0-9]* rows, every line read' $(POWER_SPLIT_NEGATIVE)/short.log
	grep -q '^      100: ' $(POWER_SPLIT_NEGATIVE)/short.log
