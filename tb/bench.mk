# Testbench targets: bench, chain, xprop, gating, bench-random-start, bench-verilator and the negative runs

include tools/sim.mk

PYTHON ?= python3
VERILATOR ?= verilator
BENCH_BUILD := build/tb
BENCH_PERIOD := 0.941

# the RTL has no timescale of its own and takes the bench's, as in sign-off
BENCH_TIMESCALE := 1ns/1ps

# runs as test/seed
BENCH_RUNS := workload gaps/1 gaps/2 registers malformed manual_write acquire track period_m7 \
              arithmetic reset restart
RANDOM_START_RUNS := reset/1 restart/1 registers/1
RANDOM_START_SEEDS := 1 2 3

# expanded once: every run's rule names the sources
ifneq ($(wildcard designs/alpheratz_cfo.json),)
BENCH_RTL := $(shell $(PYTHON) flow/design_files.py designs/alpheratz_cfo.json)
else
BENCH_RTL := $(wildcard rtl/*.sv)
endif
# the kit cells that the RTL instantiates, beside the locked models
BENCH_SOURCES = $(wildcard tb/models/*.sv) $(wildcard tb/cells/*.sv) $(BENCH_RTL)

run_test = $(word 1,$(subst /, ,$(1)))
run_seed = $(or $(word 2,$(subst /, ,$(1))),1)
run_args = +test=$(call run_test,$(1)) +seed=$(call run_seed,$(1)) +period_ns=$(BENCH_PERIOD)
run_name = $(subst /,_,$(1))

# a run passes when its last line is BENCH PASS and nothing failed before it
pass_check = tail -n 1 $(1) | grep -qx 'BENCH PASS' && ! grep -qE '^(ERROR|%Error|BENCH FAIL)' $(1)
summary = failed=0; for log in $(1); do \
	    if $(call pass_check,$$log); then echo "pass  $$log"; else echo "FAIL  $$log"; failed=1; fi; \
	done; exit $$failed

.PHONY: bench chain xprop bench-random-start bench-verilator FORCE
FORCE:

$(BENCH_BUILD)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_SOURCES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# every run in the simulator
define bench_run
$(BENCH_BUILD)/logs/$(call run_name,$(1)).log: $(BENCH_BUILD)/files.f tb/alpheratz_cfo_tb.sv $(BENCH_SOURCES)
	@mkdir -p $$(@D)
	-$$(SIMULATE) alpheratz_cfo_tb -f $(BENCH_BUILD)/files.f tb/alpheratz_cfo_tb.sv $(call run_args,$(1)) > $$@.run 2>&1
	mv $$@.run $$@
endef
$(foreach run,$(BENCH_RUNS),$(eval $(call bench_run,$(run))))

bench_logs = $(foreach run,$(BENCH_RUNS),$(BENCH_BUILD)/logs/$(call run_name,$(run)).log)
bench: $(bench_logs)
	@$(call summary,$(bench_logs))

# four copies on one packet chain
chain: $(BENCH_BUILD)/files.f
	@mkdir -p $(BENCH_BUILD)/logs
	$(SIMULATE) chain_tb -f $(BENCH_BUILD)/files.f tests/chain_tb.sv +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_BUILD)/logs/chain.log 2>&1; $(call pass_check,$(BENCH_BUILD)/logs/chain.log)

# unknown start, four states
xprop: $(BENCH_BUILD)/files.f
	@mkdir -p $(BENCH_BUILD)/logs
	$(SIMULATE) xprop_tb -f $(BENCH_BUILD)/files.f tests/xprop_tb.sv +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_BUILD)/logs/xprop.log 2>&1; $(call pass_check,$(BENCH_BUILD)/logs/xprop.log)

# reset runs from random register values in the design
define random_start_run
$(BENCH_BUILD)/logs/random_$(call run_name,$(1))_$(2).log: $(BENCH_BUILD)/files.f tb/alpheratz_cfo_tb.sv $(BENCH_SOURCES)
	@mkdir -p $$(@D)
	-$$(SIMULATE) alpheratz_cfo_tb $$(call RANDOM_START,$(2),alpheratz_cfo) -f $(BENCH_BUILD)/files.f tb/alpheratz_cfo_tb.sv \
	    $(call run_args,$(1)) > $$@.run 2>&1
	mv $$@.run $$@
endef
$(foreach run,$(RANDOM_START_RUNS),$(foreach start,$(RANDOM_START_SEEDS),$(eval $(call random_start_run,$(run),$(start)))))

random_start_logs = $(foreach run,$(RANDOM_START_RUNS),$(foreach start,$(RANDOM_START_SEEDS),$(BENCH_BUILD)/logs/random_$(call run_name,$(run))_$(start).log))
bench-random-start: $(random_start_logs)
	@$(call summary,$(random_start_logs))

# the runs as sign-off times them: one Verilator build, every run in turn.
# Verilator ends each log with its own report lines, which start with '- '.
bench-verilator: $(BENCH_BUILD)/files.f
	$(VERILATOR) --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale $(BENCH_TIMESCALE) --top-module alpheratz_cfo_tb \
	    -f $(BENCH_BUILD)/files.f tb/alpheratz_cfo_tb.sv --Mdir $(BENCH_BUILD)/verilator -o bench > $(BENCH_BUILD)/verilator.log 2>&1
	@mkdir -p $(BENCH_BUILD)/logs
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	    test=$${run%%/*}; seed=$${run#*/}; [ "$$seed" = "$$run" ] && seed=1; \
	    log=$(BENCH_BUILD)/logs/verilator_$${test}_$${seed}.log; \
	    t0=$$(date +%s.%N); \
	    $(BENCH_BUILD)/verilator/bench +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    t1=$$(date +%s.%N); \
	    if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -qE '^(ERROR|%Error|BENCH FAIL)' $$log; \
	    then result=pass; else result=FAIL; failed=1; fi; \
	    printf '%-14s %-5s %6.2f s\n' "$$test/$$seed" $$result $$(echo "$$t1 - $$t0" | bc); \
	done; \
	printf 'all runs %6.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed

# Clock gates against the schedule of the specification: every gate's enable
# at every edge of a bench run, with its enabled edges counted
GATING_TEST ?= acquire
GATING_NEGATIVE_TEST ?= arithmetic
GATING_STUCK_SPECTRUM := u_est.u_spectrum.u_clock_gate
GATING_STUCK_OTHER := u_tile5.u_fourth_power.g_gate[9].u_gate
GATING_STUCK_CAPTURE := u_est.u_cap1.u_clock_gate
GATING_STUCK_POWER := u_est.u_spectrum.u_pow.u_clock_gate
GATING_STUCK_SLOT := u_tile2.g_slot[1].u_gate
gating_run = $(SIMULATE) gating_tb -f $(BENCH_BUILD)/gating.f tests/gating_tb.sv +test=$(1) +seed=1 \
	+period_ns=$(BENCH_PERIOD) $(2) > $(3) 2>&1

.PHONY: gating test-gating

$(BENCH_BUILD)/gating.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_SOURCES) tb/alpheratz_cfo_tb.sv > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

gating: $(BENCH_BUILD)/gating.f
	@mkdir -p $(BENCH_BUILD)/logs
	$(call gating_run,$(GATING_TEST),,$(BENCH_BUILD)/logs/gating.log); $(call pass_check,$(BENCH_BUILD)/logs/gating.log)

# The test must pass on the design as it stands and fail with the spectrum
# engine's enable forced high, with a tile's fourth-power stage forced high,
# with the clock gates of a capture SRAM and of the power SRAM forced high
# and with a tile's symbol slot gate forced high, naming that gate and no
# other: $(call gating_stuck,LABEL,GATE)
define gating_stuck
	$(call gating_run,$(GATING_NEGATIVE_TEST),'+stuck=$(2)',$(BENCH_BUILD)/logs/gating_stuck_$(1).log); \
	    ! ( $(call pass_check,$(BENCH_BUILD)/logs/gating_stuck_$(1).log) )
	tail -n 1 $(BENCH_BUILD)/logs/gating_stuck_$(1).log | grep '^BENCH FAIL: gating: 1 gate outside the schedule'
	grep -m 1 -F '$(2) enabled outside its schedule' $(BENCH_BUILD)/logs/gating_stuck_$(1).log
	! grep 'enabled outside its schedule' $(BENCH_BUILD)/logs/gating_stuck_$(1).log | grep -vF '$(2) enabled outside its schedule'
endef

test-gating: $(BENCH_BUILD)/gating.f
	@mkdir -p $(BENCH_BUILD)/logs
	$(call gating_run,$(GATING_NEGATIVE_TEST),,$(BENCH_BUILD)/logs/gating_plain.log); \
	    $(call pass_check,$(BENCH_BUILD)/logs/gating_plain.log)
	$(call gating_stuck,spectrum,$(GATING_STUCK_SPECTRUM))
	$(call gating_stuck,tile5_power9,$(GATING_STUCK_OTHER))
	$(call gating_stuck,cap1,$(GATING_STUCK_CAPTURE))
	$(call gating_stuck,pow,$(GATING_STUCK_POWER))
	$(call gating_stuck,tile2_slot1,$(GATING_STUCK_SLOT))

# Bench checks seen failing: every run named with a patch of the RTL must
# fail with its message, $(call bench_audit,PATCH,MESSAGE,RUNS)
AUDIT_BUILD := $(BENCH_BUILD)/audit
bench_audit = scripts/bench_mutant.sh $(AUDIT_BUILD)/$(1) tests/cases/$(1).patch '$(2)' $(3) || failed=1;

.PHONY: test-bench-audit

test-bench-audit:
	@failed=0; \
	$(call bench_audit,integrator_step_without_update,at a decision in manual mode,manual_write) \
	$(call bench_audit,integrator_held_decision,in a period with no update,acquire period_m7 reset) \
	$(call bench_audit,peak_power_zero,PEAK_POWER 0 at a decision,acquire track period_m7 reset) \
	exit $$failed

# The macro at LANES = 6, with the package at the same count, in two runs:
# every symbol lit, and only the estimator's lane of the even tiles
LANES_BUILD := $(BENCH_BUILD)/lanes
LANES_MUTANT := $(LANES_BUILD)/tile_lanes_default
LANES_RUNS := uniform last_lane
lanes_run = $(SIMULATE) lanes_tb $(2) -f $(1)/files.f tests/lanes_tb.sv +test=$(3) +period_ns=$(BENCH_PERIOD) \
	> $(1)/logs/$(3)$(4).log 2>&1

.PHONY: lanes test-lanes

$(LANES_BUILD)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_SOURCES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

lanes: $(LANES_BUILD)/files.f
	@mkdir -p $(LANES_BUILD)/logs
	-$(call lanes_run,$(LANES_BUILD),$(call DEFINE,CFO_LANES=6),uniform)
	-$(call lanes_run,$(LANES_BUILD),$(call DEFINE,CFO_LANES=6),last_lane)
	@$(call summary,$(foreach run,$(LANES_RUNS),$(LANES_BUILD)/logs/$(run).log))

# Both runs must fail on PEAK_POWER with the tile's LANES default back at 8,
# and the bench must stop at elaboration without CFO_LANES
test-lanes: $(LANES_BUILD)/files.f
	rm -rf $(LANES_MUTANT)
	mkdir -p $(LANES_MUTANT)/logs $(LANES_BUILD)/logs
	cp -r rtl $(LANES_MUTANT)/rtl
	patch -s -p0 -d $(LANES_MUTANT) < tests/cases/tile_lanes_default.patch
	! diff -rq rtl $(LANES_MUTANT)/rtl > /dev/null
	printf '%s\n' $(patsubst rtl/%,$(LANES_MUTANT)/rtl/%,$(BENCH_SOURCES)) > $(LANES_MUTANT)/files.f
	-$(call lanes_run,$(LANES_MUTANT),$(call DEFINE,CFO_LANES=6),uniform)
	-$(call lanes_run,$(LANES_MUTANT),$(call DEFINE,CFO_LANES=6),last_lane)
	for run in $(LANES_RUNS); do \
	    log=$(LANES_MUTANT)/logs/$$run.log; \
	    tail -n 1 $$log | grep '^BENCH FAIL' && \
	    grep -m 1 -E '^(ERROR|%Error).* frame 2: PEAK_POWER [0-9]+, expected [0-9]+$$' $$log || exit 1; \
	done
	! $(call lanes_run,$(LANES_BUILD),,uniform,_no_define)
	grep -F 'LANES is 6, but the tiles take cfo_config::LANES = 8' $(LANES_BUILD)/logs/uniform_no_define.log
	! grep -E '^(expected|BENCH)' $(LANES_BUILD)/logs/uniform_no_define.log
