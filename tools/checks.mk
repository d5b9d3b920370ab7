# Own checks beside sign-off: flat timing, views against the layout, targets

STA ?= sta
OPENROAD ?= openroad
PYTHON ?= python3
CHECK_THREADS ?= 4

CHECKS := build/checks
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_CORNERS := SS TT FF
ROUTED_TILE := build/cfo_tile
ROUTED_TOP := build/alpheratz_cfo

# one timing session: $(TIMING) SCRIPT
TIMING = $(STA) -threads $(CHECK_THREADS) -no_init -exit

# one session that reads a DEF: $(DEF_SESSION) SCRIPT
DEF_SESSION = $(OPENROAD) -threads $(CHECK_THREADS) -no_init -exit

# The layout flow may rewrite a level while a check reads it, so a check
# fails when its inputs changed during the run: $(call unchanged,FILES,BEFORE)
fingerprint = stat -L -c '%n %s %Y' $(1) 2>&1 | md5sum
unchanged = test "$(2)" = "$$($(call fingerprint,$(1)))" || { echo "FAIL  inputs changed during the run"; failed=1; }

.PHONY: flat-timing flat-timing-placed check-views check-handoff-views check-targets \
        test-own-checks test-flat-timing test-flat-timing-split test-check-views test-check-targets

# Flat timing

FLAT_CLOCKS ?= propagated
FLAT_TOP_NETLIST ?= $(ROUTED_TOP)/final.v
FLAT_TOP_SPEF ?= $(ROUTED_TOP)/final.spef
FLAT_TILE_NETLIST ?= $(ROUTED_TILE)/final.v
FLAT_TILE_SPEF ?= $(ROUTED_TILE)/final.spef
FLAT_OUT ?= $(CHECKS)/flat

flat_settings = CLOCKS=$(FLAT_CLOCKS) PLATFORM_DIR=$(CHECK_KIT) SDC=constraints/alpheratz_cfo.func.sdc \
    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
    TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF)

# Every corner runs, and a corner passes only on its closing line with no failure.
flat_inputs = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)
run_flat_timing = mkdir -p $(FLAT_OUT); \
	before=$$($(call fingerprint,$(flat_inputs))); \
	failed=0; for corner in $(CHECK_CORNERS); do \
	    CORNER=$$corner OUT=$(FLAT_OUT) $(flat_settings) $(TIMING) scripts/flat_timing.tcl \
	        > $(FLAT_OUT)/$$corner.log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL)  |^flat timing ' $(FLAT_OUT)/$$corner.log; \
	    grep -qE "^flat timing $$corner: [1-9][0-9]* passed, 0 failed$$" $(FLAT_OUT)/$$corner.log || \
	        { echo "FAIL  flat timing at $$corner, see $(FLAT_OUT)/$$corner.log"; failed=1; }; \
	done; \
	$(call unchanged,$(flat_inputs),$$before); \
	exit $$failed

flat-timing:
	@$(run_flat_timing)

# Before routing: netlists and estimated parasitics written from the placed
# DEFs, and ideal clocks, so the clock figures stay unmeasured and fail.
PLACED := $(CHECKS)/placed
placed_blocks = $(if $(filter alpheratz_cfo,$(1)),BLOCK_LEFS=$(ROUTED_TILE)/cfo_tile.lef BLOCK_LIBS=$(ROUTED_TILE)/cfo_tile_ss.lib,BLOCK_LEFS= BLOCK_LIBS=)

$(PLACED)/%.v $(PLACED)/%.spef &: build/%/6_place.def
	@mkdir -p $(PLACED)
	CORNER=SS PLATFORM_DIR=$(CHECK_KIT) PLACED_DEF=$< PLACED_NETLIST=$(PLACED)/$*.v PLACED_SPEF=$(PLACED)/$*.spef \
	    SDC=constraints/$*.func.sdc $(call placed_blocks,$*) $(DEF_SESSION) scripts/flat_timing.tcl > $(PLACED)/$*.log 2>&1

flat-timing-placed: FLAT_CLOCKS = ideal
flat-timing-placed: FLAT_OUT = $(CHECKS)/flat_placed
flat-timing-placed: FLAT_TOP_NETLIST = $(PLACED)/alpheratz_cfo.v
flat-timing-placed: FLAT_TOP_SPEF = $(PLACED)/alpheratz_cfo.spef
flat-timing-placed: FLAT_TILE_NETLIST = $(PLACED)/cfo_tile.v
flat-timing-placed: FLAT_TILE_SPEF = $(PLACED)/cfo_tile.spef
flat-timing-placed: $(PLACED)/cfo_tile.v $(PLACED)/alpheratz_cfo.v
	@$(run_flat_timing)

# Views against the routed layout: port slacks from the layout and from each
# corner's Liberty view, then the comparison and the abstract.

view_inputs = $(2) $(foreach spef,$(4),$(lastword $(subst =, ,$(spef)))) $(3)/$(1)*.lib $(3)/$(1).lef $(6)
check_views = rm -rf $(5) && mkdir -p $(5); \
	before=$$($(call fingerprint,$(call view_inputs,$(1),$(2),$(3),$(4),$(5),$(6)))); \
	failed=0; for corner in $(CHECK_CORNERS); do \
	    lib=$(3)/$(1)_$$(echo $$corner | tr A-Z a-z).lib; \
	    for side in layout view; do \
	        SIDE=$$side CORNER=$$corner DESIGN=$(1) OUT=$(5) LIB=$$lib CLOCKS=propagated PLATFORM_DIR=$(CHECK_KIT) \
	        NETLISTS='$(2)' SPEFS='$(4)' SDC=constraints/$(1).func.sdc $(TIMING) scripts/check_views.tcl \
	            > $(5)/$${side}_$$corner.log 2>&1 || { echo "FAIL  $$side side at $$corner, see $(5)/$${side}_$$corner.log"; failed=1; }; \
	    done; \
	done; \
	$(PYTHON) scripts/check_views.py --design $(1) --tables $(5) --corners $(CHECK_CORNERS) --lef $(3)/$(1).lef --def $(6) || failed=1; \
	$(call unchanged,$(call view_inputs,$(1),$(2),$(3),$(4),$(5),$(6)),$$before); \
	exit $$failed

check-views:
	@$(call check_views,cfo_tile,$(ROUTED_TILE)/final.v,$(ROUTED_TILE),$(ROUTED_TILE)/final.spef,$(CHECKS)/views/cfo_tile,$(ROUTED_TILE)/final.def)

HANDOFF ?= build/handoff
HANDOFF_TOP ?= $(ROUTED_TOP)
check-handoff-views:
	@$(call check_views,alpheratz_cfo,$(HANDOFF_TOP)/final.v $(ROUTED_TILE)/final.v,$(HANDOFF),$(HANDOFF_TOP)/final.spef cfo_tile=$(ROUTED_TILE)/final.spef,$(CHECKS)/views/alpheratz_cfo,$(HANDOFF_TOP)/final.def)

# Targets

TARGET_TILE_DEF ?= $(ROUTED_TILE)/final.def
TARGET_TOP_DEF ?= $(ROUTED_TOP)/final.def
TARGET_BENCH_LOGS ?= build/tb/logs/workload.log
TARGET_LEFS = $(addprefix $(CHECK_KIT)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeram7_128x64.lef fakeram7_256x32.lef)

check-targets: $(TARGET_BENCH_LOGS)
	$(PYTHON) scripts/check_targets.py --tile-def $(TARGET_TILE_DEF) --top-def $(TARGET_TOP_DEF) \
	    --cell-lef $(TARGET_LEFS) --bench-log $(TARGET_BENCH_LOGS)

# Negative tests: each check must fail on a bad input, for the reason given.
NEGATIVE := $(CHECKS)/negative

test-own-checks: test-flat-timing test-flat-timing-split test-check-views test-check-targets

# tile 3's clock 85 ps late, at FF
test-flat-timing:
	@mkdir -p $(NEGATIVE)
	! CORNER=FF OUT=$(NEGATIVE)/flat EXTRA=tests/cases/flat_late_tile.tcl $(flat_settings) \
	    $(TIMING) scripts/flat_timing.tcl > $(NEGATIVE)/flat_late_tile.log 2>&1
	grep '^FAIL  u_tile3: [0-9]* boundary and strip registers within' $(NEGATIVE)/flat_late_tile.log | awk '{ exit !($$9 >= 60) }'
	grep -q '^FAIL  u_tile3: [0-9]* boundary pairs, worst hold slack -' $(NEGATIVE)/flat_late_tile.log

# tile 3's clock pin 85 ps late and tile 5's tree 90 ps late, at SS
test-flat-timing-split:
	@mkdir -p $(NEGATIVE)
	! CORNER=SS OUT=$(NEGATIVE)/flat_split EXTRA=tests/cases/flat_split.tcl $(flat_settings) \
	    $(TIMING) scripts/flat_timing.tcl > $(NEGATIVE)/flat_split.log 2>&1
	grep "^FAIL  u_tile3: top's path to the clock pin" $(NEGATIVE)/flat_split.log | awk '{ exit !($$8 > 350) }'
	grep '^FAIL  u_tile5: own tree' $(NEGATIVE)/flat_split.log | awk '{ exit !($$5 > 200) }'
	! grep -E "^FAIL  u_tile[0-24-7]: top's path|^FAIL  u_tile[0-46-7]: own tree" $(NEGATIVE)/flat_split.log

# the SS layout against the TT view, and an abstract with in_data[1] on M3
test-check-views:
	rm -rf $(NEGATIVE)/views && mkdir -p $(NEGATIVE)/views
	for side in layout view; do \
	    SIDE=$$side CORNER=SS DESIGN=cfo_tile OUT=$(NEGATIVE)/views LIB=$(ROUTED_TILE)/cfo_tile_tt.lib CLOCKS=propagated \
	    PLATFORM_DIR=$(CHECK_KIT) NETLISTS=$(ROUTED_TILE)/final.v SPEFS=$(ROUTED_TILE)/final.spef \
	    SDC=constraints/cfo_tile.func.sdc $(TIMING) scripts/check_views.tcl > $(NEGATIVE)/views/$$side.log 2>&1 || exit 1; \
	done
	sed -f tests/cases/views_pin_layer.sed $(ROUTED_TILE)/cfo_tile.lef > $(NEGATIVE)/views/cfo_tile.lef
	! $(PYTHON) scripts/check_views.py --design cfo_tile --tables $(NEGATIVE)/views --corners SS \
	    --lef $(NEGATIVE)/views/cfo_tile.lef --def $(ROUTED_TILE)/final.def > $(NEGATIVE)/views/result.txt
	grep -q '^FAIL  SS: every timed port within 10 ps' $(NEGATIVE)/views/result.txt
	grep -qF 'in_data[1]: on M3 in the abstract, M4 in the layout' $(NEGATIVE)/views/result.txt

# a small tile of a 2:1 outline with three of its five cells SLVT, a bench
# log with 11 cycles of latency, and a log that is not there
test-check-targets:
	@mkdir -p $(NEGATIVE)
	! $(PYTHON) scripts/check_targets.py --tile-def tests/cases/targets_bad_tile.def --top-def $(TARGET_TOP_DEF) \
	    --cell-lef $(TARGET_LEFS) --bench-log tests/cases/targets_slow_bench.log > $(NEGATIVE)/targets.txt
	grep -q '^FAIL  tile aspect 2.00:1' $(NEGATIVE)/targets.txt
	grep -q '^FAIL  tile: SLVT 60.0% of 5 cells' $(NEGATIVE)/targets.txt
	grep -q '^FAIL  latency 11 cycles' $(NEGATIVE)/targets.txt
	! $(PYTHON) scripts/check_targets.py --tile-def $(TARGET_TILE_DEF) --top-def $(TARGET_TOP_DEF) \
	    --cell-lef $(TARGET_LEFS) --bench-log $(NEGATIVE)/absent.log > $(NEGATIVE)/targets_absent.txt
	grep -q '^FAIL  $(NEGATIVE)/absent.log is missing' $(NEGATIVE)/targets_absent.txt
