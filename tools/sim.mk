# Simulator commands of the testbench targets. Only this file names the
# simulator; tb/bench.mk calls it through these variables.

POPPY ?= poppy
SIM_THREADS ?= 3

# compile and run: $(SIMULATE) TOP FILE_LIST PLUSARGS..
SIMULATE = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale $(BENCH_TIMESCALE) --top

# the design module starts from random register values drawn with seed N:
# $(call RANDOM_START,N,MODULE)
RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# a macro for every source: $(call DEFINE,NAME=VALUE)
DEFINE = +define+$(1)
