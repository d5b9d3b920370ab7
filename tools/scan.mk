# Scan shift simulation of the stitched netlists. The script writes the
# bench and a list of sources, and runs the simulator through SCAN_SIMULATE.

POPPY ?= poppy
PYTHON ?= python3
SCAN_THREADS ?= 4

SCAN_TILE_NETLIST ?= build/cfo_tile/5_stitch.v
SCAN_TOP_NETLIST ?= build/alpheratz_cfo/5_stitch.v
SCAN_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(sort $(wildcard $(SCAN_KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)) $(wildcard $(SCAN_KIT_MODELS)/empty.v)
SCAN_TILE_MODELS = tb/models/ICGx1_ASAP7_75t_L.sv
SCAN_TOP_MODELS = $(SCAN_TILE_MODELS) tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv \
    tb/models/fakeram7_256x32.sv

# {files} is the list of sources and {top} the bench
SCAN_SIMULATE = $(POPPY) sim -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
    --timescale 1ns/1ps -f {files} --top {top}

scan_shift = $(PYTHON) scripts/scan_shift.py $(1) --cells $(SCAN_CELLS) --simulate '$(SCAN_SIMULATE)' \
    --clock clk --period 10 --scan-enable scan_en --hold rst_n=1

.PHONY: scan-shift-tile scan-shift-top test-scan-shift

scan-shift-tile:
	$(call scan_shift,run) --netlist $(SCAN_TILE_NETLIST) --top cfo_tile --models $(SCAN_TILE_MODELS) \
	    --out build/scan/tile

# The top links the tile's own stitched netlist, so its chains are traced
# and shifted through the tiles.
scan-shift-top:
	$(call scan_shift,run) --netlist $(SCAN_TOP_NETLIST) --top alpheratz_cfo \
	    --block cfo_tile=$(SCAN_TILE_NETLIST) --pair-blocks --models $(SCAN_TOP_MODELS) --out build/scan/top

# Broken copies of the tile's netlist, one SI moved and one clock gate's SE
# tied low: passes only if the trace and the simulation both fail on each.
test-scan-shift:
	$(call scan_shift,test) --netlist $(SCAN_TILE_NETLIST) --top cfo_tile --models $(SCAN_TILE_MODELS) \
	    --out build/scan/negative
