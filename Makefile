# Alpheratz-CFO build: synthesis and placement of the tile and the top

include tools/tools.mk
include flow/cfo_tile.mk flow/alpheratz_cfo.mk
include tools/scan.mk
include tb/bench.mk
include model/model.mk
include tools/checks.mk
include scripts/clock_power.mk
include scripts/power_split.mk
include eco/eco.mk

PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8
CORNERS ?= SS,FF

TILE := build/cfo_tile
TOP := build/alpheratz_cfo

.PHONY: all synth place tile-synth top-synth tile-place top-place tile-views \
        tile-report top-report tile-image top-image tile-early top-early \
        tile-equivalence check-floorplan test-floorplan-check FORCE
.DELETE_ON_ERROR:

all: place
synth: tile-synth top-synth
place: tile-place top-place
FORCE:

stamp = $(PYTHON) flow/stamp.py
sources = $(shell $(PYTHON) flow/design_files.py designs/$(1).json)

# Synthesis

tile-synth: $(TILE)/synth/cfo_tile.v
top-synth: $(TOP)/synth/alpheratz_cfo.v

$(TILE)/synth.stamp: FORCE
	@$(PYTHON) flow/design_files.py designs/cfo_tile.json > /dev/null
	@$(stamp) $@ designs/cfo_tile.json $(call sources,cfo_tile) constraints/cfo_tile.func.sdc \
	    tools/synth.tcl =threads$(cfo_tile_THREADS)
$(TILE)/synth/cfo_tile.v: $(TILE)/synth.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTHESIZE) top=cfo_tile sdc=constraints/cfo_tile.func.sdc out=$(@D) threads=$(cfo_tile_THREADS) \
	    -- $(call sources,cfo_tile) > $(@D)/synth.log 2>&1

# The top is synthesized with the tile as a hardened block, timed by its view.
$(TOP)/synth.stamp: $(TILE)/cfo_tile_ss.lib $(TILE)/cfo_tile_tt.lib $(TILE)/cfo_tile_ff.lib FORCE
	@$(PYTHON) flow/design_files.py designs/alpheratz_cfo.json > /dev/null
	@$(stamp) $@ designs/alpheratz_cfo.json $(call sources,alpheratz_cfo) constraints/alpheratz_cfo.func.sdc \
	    tools/synth.tcl $(TILE)/cfo_tile_ss.lib =threads$(alpheratz_cfo_THREADS)
$(TOP)/synth/alpheratz_cfo.v: $(TOP)/synth.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTHESIZE) top=alpheratz_cfo sdc=constraints/alpheratz_cfo.func.sdc out=$(@D) threads=$(alpheratz_cfo_THREADS) \
	    blackbox=cfo_tile macro_lib=$(TILE)/cfo_tile_ss.lib -- $(call sources,alpheratz_cfo) > $(@D)/synth.log 2>&1

# Layout stages. Each stage reads the database of the one before and saves
# its own; a stage is redone when the hash of its inputs changes.
#   $(1) level (tile, top), $(2) design, $(3) build folder, $(4) settings,
#   $(5) microns per pixel of the picture
define stages
$(1)-floorplan: $(3)/1_floorplan.odb
$(1)-pins: $(3)/2_pins.tcl
$(1)-grid: $(3)/2_grid.odb
$(1)-swap: $(3)/3_swap.odb
$(1)-gplace: $(3)/4_gplace.odb
$(1)-spares: $(3)/4_spares.odb
$(1)-stitch: $(3)/5_stitch.odb
$(1)-dplace: $(3)/6_place.odb
$(1)-place: $(3)/6_place.odb
$(1)-report: $(3)/reports/summary.txt
.PHONY: $(1)-floorplan $(1)-pins $(1)-grid $(1)-swap $(1)-gplace $(1)-spares $(1)-stitch $(1)-dplace

$(3)/1_floorplan.stamp: $(3)/synth/$(2).v FORCE
	@$$(stamp) $$@ $$< flow/setup.tcl $(LAYOUT_HOOKS) flow/floorplan_$(1).tcl constraints/$(2).func.sdc '=$(4)'
$(3)/1_floorplan.odb: $(3)/1_floorplan.stamp
	@mkdir -p $(3)/logs
	$(4) $$(LAYOUT) flow/floorplan_$(1).tcl > $(3)/logs/1_floorplan.log 2>&1

$(3)/2_pins.stamp: $(3)/1_floorplan.odb FORCE
	@$$(stamp) $$@ $(3)/1_floorplan.def flow/pins.py $(if $(filter top,$(1)),$(TILE)/cfo_tile.lef)
$(3)/2_pins.tcl: $(3)/2_pins.stamp
	$$(PYTHON) flow/pins.py $(1) $(3)/1_floorplan.def $$@ $(if $(filter top,$(1)),--tile-lef $(TILE)/cfo_tile.lef)

$(3)/2_grid.stamp: $(3)/1_floorplan.odb $(3)/2_pins.tcl FORCE
	@$$(stamp) $$@ $(3)/1_floorplan.odb $(3)/2_pins.tcl flow/setup.tcl $(LAYOUT_HOOKS) flow/taps.tcl flow/grid_$(1).tcl '=$(4)'
$(3)/2_grid.odb: $(3)/2_grid.stamp
	$(4) $$(LAYOUT) flow/grid_$(1).tcl > $(3)/logs/2_grid.log 2>&1

$(3)/3_swap.stamp: $(3)/2_grid.odb FORCE
	@$$(stamp) $$@ $$< flow/setup.tcl $(LAYOUT_HOOKS) flow/scan_swap.tcl '=$(4)'
$(3)/3_swap.odb: $(3)/3_swap.stamp
	$(4) $$(LAYOUT) flow/scan_swap.tcl > $(3)/logs/3_swap.log 2>&1

$(3)/4_gplace.stamp: $(3)/3_swap.odb FORCE
	@$$(stamp) $$@ $$< flow/setup.tcl $(LAYOUT_HOOKS) flow/global_place.tcl '=$(4)'
$(3)/4_gplace.odb: $(3)/4_gplace.stamp
	$(4) $$(LAYOUT) flow/global_place.tcl > $(3)/logs/4_gplace.log 2>&1

# Spare groups and the revision cells between global placement and the
# scan chains, so that the spare flops are stitched with the rest. Their
# settings go to this stage alone.
$(1)_spares = SPARE_SHARE=$($(2)_SPARE_SHARE) SPARE_BIN=$($(2)_SPARE_BIN) \
    SPARE_RADIUS=$($(2)_SPARE_RADIUS) REVISION_CELLS=$($(2)_REVISION_CELLS) \
    $(if $($(2)_SPARE_REACH),SPARE_REACH=$($(2)_SPARE_REACH))
$(3)/4_spares.stamp: $(3)/4_gplace.odb FORCE
	@$$(stamp) $$@ $$< flow/setup.tcl $(LAYOUT_HOOKS) flow/spares.tcl '=$(4) $$($(1)_spares)'
$(3)/4_spares.odb: $(3)/4_spares.stamp
	$(4) $$($(1)_spares) $$(LAYOUT) flow/spares.tcl > $(3)/logs/4_spares.log 2>&1

$(3)/5_stitch.stamp: $(3)/4_spares.odb FORCE
	@$$(stamp) $$@ $$< flow/setup.tcl $(LAYOUT_HOOKS) flow/scan_stitch.tcl '=$(4)'
$(3)/5_stitch.odb: $(3)/5_stitch.stamp
	$(4) $$(LAYOUT) flow/scan_stitch.tcl > $(3)/logs/5_stitch.log 2>&1

$(3)/6_place.stamp: $(3)/5_stitch.odb FORCE
	@$$(stamp) $$@ $$< flow/setup.tcl $(LAYOUT_HOOKS) flow/detail_place.tcl '=$(4)'
$(3)/6_place.odb: $(3)/6_place.stamp
	$(4) $$(LAYOUT) flow/detail_place.tcl > $(3)/logs/6_place.log 2>&1

$(3)/report.stamp: $(3)/6_place.odb FORCE
	@$$(stamp) $$@ $$< flow/setup.tcl $(LAYOUT_HOOKS) flow/report.tcl '=$(4)'
$(3)/reports/summary.txt: $(3)/report.stamp
	$(4) $$(LAYOUT) flow/report.tcl > $(3)/logs/report.log 2>&1

# Clock tree and routing, timed and repaired at both corners with scan_en
# left free, so that the shift paths get hold repair too
$(1)-cts: $(3)/7_cts.odb
$(1)-groute: $(3)/8_groute.odb
$(1)-route: $(3)/9_route.odb
$(1)-final: $(3)/final.gds
.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-final

$(1)_late = $(4) SDC=$(3)/flow.sdc CORNERS=$(CORNERS)

$(3)/flow.sdc: constraints/$(2).func.sdc flow/scan_free.sdc
	grep -v 'set_case_analysis 0 \[get_ports scan_en\]' $$< | cat - flow/scan_free.sdc > $$@
	! grep -q 'set_case_analysis.*scan_en' $$@

$(3)/7_cts.stamp: $(3)/6_place.odb $(3)/flow.sdc FORCE
	@$$(stamp) $$@ $(3)/6_place.odb $(3)/flow.sdc flow/setup.tcl $(LAYOUT_HOOKS) flow/stage_report.tcl flow/clock_tree_$(1).tcl '=$$($(1)_late)' \
	    $(if $(filter top,$(1)),flow/clock_sections.tcl flow/scan_reorder.tcl $(TILE)/cfo_tile_ss.lib $(TILE)/cfo_tile_ff.lib)
$(3)/7_cts.odb: $(3)/7_cts.stamp
	$$($(1)_late) $$(LAYOUT) flow/clock_tree_$(1).tcl > $(3)/logs/7_cts.log 2>&1

$(3)/8_groute.stamp: $(3)/7_cts.odb FORCE
	@$$(stamp) $$@ $$< flow/setup.tcl $(LAYOUT_HOOKS) flow/stage_report.tcl flow/global_route.tcl '=$$($(1)_late)'
$(3)/8_groute.odb: $(3)/8_groute.stamp
	$$($(1)_late) $$(LAYOUT) flow/global_route.tcl > $(3)/logs/8_groute.log 2>&1

$(3)/9_route.stamp: $(3)/8_groute.odb FORCE
	@$$(stamp) $$@ $$< flow/setup.tcl $(LAYOUT_HOOKS) flow/detail_route.tcl '=$$($(1)_late)'
$(3)/9_route.odb: $(3)/9_route.stamp
	$$($(1)_late) $$(LAYOUT) flow/detail_route.tcl > $(3)/logs/9_route.log 2>&1

# ECO on the routed database, for the last misses of a sign-off run. A
# level whose settings name $(2)_ECO = 1 takes its final stage from it.
$(1)-eco: $(3)/9_eco.odb
.PHONY: $(1)-eco
$(3)/9_route.spef: $(3)/9_route.odb flow/extract.tcl
	DEF=$(3)/9_route.def SPEF=$$@ $(if $(filter top,$(1)),TILE_LEF=$(TILE)/cfo_tile.lef) $$(EXTRACT) > $(3)/logs/9_extract.log 2>&1
$(1)_eco_from = $(or $($(2)_ECO_FROM),9_route)
$(3)/9_eco.stamp: $(3)/$$($(1)_eco_from).odb $(3)/$$($(1)_eco_from).spef FORCE
	@$$(stamp) $$@ $$< $(3)/$$($(1)_eco_from).spef flow/setup.tcl $(LAYOUT_HOOKS) flow/stage_report.tcl \
	    flow/touched_nets.tcl flow/eco.tcl '=$$($(1)_late) $($(2)_ECO_CORNERS) $$($(1)_eco_from)'
$(3)/9_eco.odb: $(3)/9_eco.stamp
	$$($(1)_late) $(if $($(2)_ECO_CORNERS),CORNERS=$($(2)_ECO_CORNERS)) ECO_FROM=$$($(1)_eco_from) \
	    $$(LAYOUT) flow/eco.tcl > $(3)/logs/9_eco.log 2>&1

# At the top the routed tile's GDS goes into the empty tile cell.
$(1)_routed = $(if $(filter 1,$($(2)_ECO)),9_eco,9_route)
$(3)/final.stamp: $(3)/$$($(1)_routed).odb FORCE
	@$$(stamp) $$@ $$< flow/setup.tcl $(LAYOUT_HOOKS) flow/stage_report.tcl flow/final.tcl flow/extract.tcl '=$$($(1)_late)' \
	    $(if $(filter top,$(1)),flow/merge_gds.py $(TILE)/final.gds)
$(3)/final.gds: $(3)/final.stamp
	$$($(1)_late) ROUTED=$$($(1)_routed) $$(LAYOUT) flow/final.tcl > $(3)/logs/final.log 2>&1
	DEF=$(3)/final.def SPEF=$(3)/final.spef $(if $(filter top,$(1)),TILE_LEF=$(TILE)/cfo_tile.lef) $$(EXTRACT) > $(3)/logs/final_extract.log 2>&1
	$(if $(filter top,$(1)),$$(PYTHON) flow/merge_gds.py $(3)/own.gds $(TILE)/final.gds $$@ >> $(3)/logs/final.log 2>&1)

$(1)-image: runs/$(2)_placed.png
runs/$(2)_placed.png: $(3)/6_place.odb flow/image.tcl
	@mkdir -p runs
	DEF=$(3)/6_place.def IMAGE=$$@ RESOLUTION=$(5) $(if $(filter top,$(1)),TILE_LEF=$(TILE)/cfo_tile.lef) $$(PICTURE) flow/image.tcl > $(3)/logs/image.log 2>&1
	@test -s $$@ || { echo "no picture written, see $(3)/logs/image.log"; exit 1; }

$(1)-image-routed: runs/$(2)_routed.png
runs/$(2)_routed.png: $(3)/final.gds flow/image_routed.tcl
	@mkdir -p runs
	DEF=$(3)/final.def IMAGE=$$@ RESOLUTION=$(5) $(if $(filter top,$(1)),TILE_LEF=$(TILE)/cfo_tile.lef) $$(PICTURE) flow/image_routed.tcl > $(3)/logs/image_routed.log 2>&1
	@test -s $$@ || { echo "no picture written, see $(3)/logs/image_routed.log"; exit 1; }

# clock arrivals of the routed level at SS, TT and FF
$(1)-clock-report: $(3)/final.gds
	$$($(1)_late) CORNERS=SS,TT,FF $$(LAYOUT) flow/clock_report.tcl > $(3)/logs/clock_report.log 2>&1
.PHONY: $(1)-clock-report $(1)-image-routed

# hold cells of the routed level by the class of their chain's end, and the
# flow's hold slack at each corner on each stage's parasitics against that
# of the sign-off run in $(3)/signoff or HOLD_SIGNOFF
$(1)-hold-cells: $(3)/final.gds
	$(4) STAGE=final $$(LAYOUT) flow/hold_cells.tcl > $(3)/logs/hold_cells.log 2>&1
	@cat $(3)/reports/hold_cells_final.txt
$(1)-hold-margin: $(3)/final.gds
	@mkdir -p $(3)/reports/hold_margin
	for corner in SS TT FF; do for parasitics in placement global_route router routed; do \
	    $(4) CORNER=$$$$corner PARASITICS=$$$$parasitics OUT=$(3)/reports/hold_margin/$$$${parasitics}_$$$$corner.txt \
	        $$(LAYOUT) flow/hold_slacks.tcl > $(3)/logs/hold_slacks_$$$${parasitics}_$$$$corner.log 2>&1 || exit 1; \
	    echo "== $$$$corner, $$$$parasitics"; \
	    $$(PYTHON) scripts/hold_margin.py --flow $(3)/reports/hold_margin/$$$${parasitics}_$$$$corner.txt \
	        --signoff $$(or $$(HOLD_SIGNOFF),$(3)/signoff)/timing/func/$$$$corner/sta.tsv || exit 1; \
	done; done
.PHONY: $(1)-hold-cells $(1)-hold-margin

$(1)-early: $(3)/6_place.odb
	$$(SIGNOFF) run signoff/$(2).toml --early $(3)/6_place.def --out $(3)/early
endef

# The top's clock sections are evened out once more on the routed and
# extracted design at SS, ahead of its ECO.
$(TOP)/9_trim.stamp: $(TOP)/9_route.odb $(TOP)/9_route.spef FORCE
	@$(stamp) $@ $< $(TOP)/9_route.spef flow/setup.tcl $(LAYOUT_HOOKS) flow/stage_report.tcl flow/clock_sections.tcl \
	    flow/touched_nets.tcl flow/clock_trim.tcl '=$(top_late)'
$(TOP)/9_trim.odb: $(TOP)/9_trim.stamp
	$(top_late) CORNERS=SS $(LAYOUT) flow/clock_trim.tcl > $(TOP)/logs/9_trim.log 2>&1
$(TOP)/9_trim.spef: $(TOP)/9_trim.odb flow/extract.tcl
	DEF=$(TOP)/9_trim.def SPEF=$@ TILE_LEF=$(TILE)/cfo_tile.lef $(EXTRACT) > $(TOP)/logs/9_trim_extract.log 2>&1

tile_settings = DESIGN=cfo_tile BUILD=$(TILE) LEVEL=tile FLOW_DIR=flow THREADS=$(cfo_tile_THREADS) \
    NETLIST=$(TILE)/synth/cfo_tile.v SDC=constraints/cfo_tile.func.sdc BOTTOM_LAYER=$(cfo_tile_BOTTOM_LAYER) TOP_LAYER=$(cfo_tile_TOP_LAYER) PLACE_DENSITY=$(cfo_tile_PLACE_DENSITY) \
    HOLD_MARGIN_CTS=$(cfo_tile_HOLD_MARGIN_CTS) HOLD_MARGIN_GROUTE=$(cfo_tile_HOLD_MARGIN_GROUTE) HOLD_MARGIN_ECO=$(cfo_tile_HOLD_MARGIN_ECO) \
    SETUP_MARGIN_CTS=$(cfo_tile_SETUP_MARGIN_CTS) SETUP_MARGIN_GROUTE=$(cfo_tile_SETUP_MARGIN_GROUTE) RECOVER_POWER=$(cfo_tile_RECOVER_POWER) \
    SLACK_FOR_POWER=$(cfo_tile_SLACK_FOR_POWER)
top_settings = DESIGN=alpheratz_cfo BUILD=$(TOP) LEVEL=top FLOW_DIR=flow THREADS=$(alpheratz_cfo_THREADS) \
    NETLIST=$(TOP)/synth/alpheratz_cfo.v SDC=constraints/alpheratz_cfo.func.sdc BOTTOM_LAYER=$(alpheratz_cfo_BOTTOM_LAYER) TOP_LAYER=$(alpheratz_cfo_TOP_LAYER) PLACE_DENSITY=$(alpheratz_cfo_PLACE_DENSITY) \
    HOLD_MARGIN_CTS=$(alpheratz_cfo_HOLD_MARGIN_CTS) HOLD_MARGIN_GROUTE=$(alpheratz_cfo_HOLD_MARGIN_GROUTE) HOLD_MARGIN_ECO=$(alpheratz_cfo_HOLD_MARGIN_ECO) \
    TILE_LEF=$(TILE)/cfo_tile.lef TILE_LIB=$(TILE)/cfo_tile_ss.lib PLACE_REPAIR=$(alpheratz_cfo_PLACE_REPAIR) \
    PLACE_SETUP_MARGIN=$(alpheratz_cfo_PLACE_SETUP_MARGIN)

$(eval $(call stages,tile,cfo_tile,$(TILE),$(tile_settings),0.1))
$(eval $(call stages,top,alpheratz_cfo,$(TOP),$(top_settings),0.4))

# Tile views for the top from the routed tile: the abstract and a model at
# each corner, from constraints without the port drivers
tile-views: $(TILE)/cfo_tile_ss.lib $(TILE)/cfo_tile_tt.lib $(TILE)/cfo_tile_ff.lib
$(TILE)/views.stamp: $(TILE)/final.gds FORCE
	@$(stamp) $@ $(TILE)/final.odb $(TILE)/final.spef constraints/cfo_tile.func.sdc flow/setup.tcl $(LAYOUT_HOOKS) flow/views.tcl
$(TILE)/cfo_tile_ss.lib $(TILE)/cfo_tile.lef &: $(TILE)/views.stamp
	grep -v set_driving_cell constraints/cfo_tile.func.sdc > $(TILE)/view.sdc
	$(tile_settings) VIEW_SDC=$(TILE)/view.sdc CORNER=SS $(LAYOUT) flow/views.tcl > $(TILE)/logs/views_ss.log 2>&1
$(TILE)/cfo_tile_tt.lib $(TILE)/cfo_tile_ff.lib: $(TILE)/cfo_tile_%.lib: $(TILE)/cfo_tile_ss.lib
	$(tile_settings) VIEW_SDC=$(TILE)/view.sdc CORNER=$(shell echo $* | tr a-z A-Z) $(LAYOUT) flow/views.tcl \
	    > $(TILE)/logs/views_$*.log 2>&1

# Hand-off views of the macro: the merged GDS, an abstract and a model at
# each corner written from the routed top (each corner in a session of its
# own), the routed netlist, its parasitics, plain constraints of both modes,
# the tile's netlist, parasitics and views that the netlist instantiates,
# and the pin order for the neighbours
HANDOFF := build/handoff
.PHONY: handoff handoff-files top-views pin-order check-pin-order test-pin-order-check check-handoff-sdc
# Release 1.3 hands over the layout of its metal-only ECO.
HANDOFF_LAYOUT = build/alpheratz_cfo_eco
HANDOFF_TOP = $(HANDOFF_LAYOUT)
top-views: $(HANDOFF_LAYOUT)/alpheratz_cfo_ss.lib $(HANDOFF_LAYOUT)/alpheratz_cfo_tt.lib $(HANDOFF_LAYOUT)/alpheratz_cfo_ff.lib
$(HANDOFF_LAYOUT)/views.stamp: $(HANDOFF_LAYOUT)/final.gds FORCE
	@$(stamp) $@ $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_LAYOUT)/final.spef constraints/alpheratz_cfo.func.sdc flow/setup.tcl \
	    $(LAYOUT_HOOKS) flow/views.tcl
$(HANDOFF_LAYOUT)/alpheratz_cfo_ss.lib $(HANDOFF_LAYOUT)/alpheratz_cfo.lef &: $(HANDOFF_LAYOUT)/views.stamp
	grep -v set_driving_cell constraints/alpheratz_cfo.func.sdc > $(HANDOFF_LAYOUT)/view.sdc
	$(top_settings) BUILD=$(HANDOFF_LAYOUT) VIEW_SDC=$(HANDOFF_LAYOUT)/view.sdc CORNER=SS $(LAYOUT) flow/views.tcl \
	    > $(HANDOFF_LAYOUT)/logs/views_ss.log 2>&1
$(HANDOFF_LAYOUT)/alpheratz_cfo_tt.lib $(HANDOFF_LAYOUT)/alpheratz_cfo_ff.lib: $(HANDOFF_LAYOUT)/alpheratz_cfo_%.lib: \
    $(HANDOFF_LAYOUT)/alpheratz_cfo_ss.lib
	$(top_settings) BUILD=$(HANDOFF_LAYOUT) VIEW_SDC=$(HANDOFF_LAYOUT)/view.sdc CORNER=$(shell echo $* | tr a-z A-Z) \
	    $(LAYOUT) flow/views.tcl > $(HANDOFF_LAYOUT)/logs/views_$*.log 2>&1

handoff: top-views
	$(handoff_files)

# the same from views already written
handoff-files:
	$(handoff_files)

HANDOFF_TIMING = $(STA) -threads $(THREADS) -no_init -exit
define handoff_files
$(PYTHON) scripts/check_pin_order.py $(HANDOFF_LAYOUT)/final.def $(PIN_ORDER) > $(HANDOFF_LAYOUT)/logs/handoff_pins.log || \
    { tail -n 20 $(HANDOFF_LAYOUT)/logs/handoff_pins.log; exit 1; }
rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF)/alpheratz_cfo.gds
cp $(HANDOFF_LAYOUT)/alpheratz_cfo.lef $(HANDOFF_LAYOUT)/alpheratz_cfo_ss.lib $(HANDOFF_LAYOUT)/alpheratz_cfo_tt.lib \
    $(HANDOFF_LAYOUT)/alpheratz_cfo_ff.lib $(HANDOFF)/
cp $(HANDOFF_LAYOUT)/final.v $(HANDOFF)/alpheratz_cfo.v
cp $(HANDOFF_LAYOUT)/final.spef $(HANDOFF)/alpheratz_cfo.spef
cp $(TILE)/cfo_tile.lef $(TILE)/cfo_tile_ss.lib $(TILE)/cfo_tile_tt.lib $(TILE)/cfo_tile_ff.lib $(HANDOFF)/
cp $(TILE)/final.v $(HANDOFF)/cfo_tile.v
cp $(TILE)/final.spef $(HANDOFF)/cfo_tile.spef
cp $(PIN_ORDER)/alpheratz_cfo_west.csv $(PIN_ORDER)/alpheratz_cfo_east.csv $(PIN_ORDER)/alpheratz_cfo_packets.csv $(HANDOFF)/
for mode in func shift; do \
    CORNERS=SS,TT,FF NETLIST=$(HANDOFF)/alpheratz_cfo.v SPEF=$(HANDOFF)/alpheratz_cfo.spef TILE_LIB=$(HANDOFF)/cfo_tile_ss.lib \
    SDC=constraints/alpheratz_cfo.$$mode.sdc OUT_SDC=$(HANDOFF)/alpheratz_cfo.$$mode.sdc \
        $(HANDOFF_TIMING) flow/handoff_sdc.tcl > $(HANDOFF_LAYOUT)/logs/handoff_$$mode.log 2>&1 || exit 1; \
done
endef

# Pin order for the neighbours, generated from the routed DEF and committed
PIN_ORDER := doc/pins
PIN_ORDER_DEF ?= $(TOP)/final.def
pin-order:
	$(PYTHON) scripts/pin_order.py $(PIN_ORDER_DEF) $(PIN_ORDER)
check-pin-order:
	$(PYTHON) scripts/check_pin_order.py $(PIN_ORDER_DEF) $(PIN_ORDER)

# The check must fail on an east file with a pin on the wrong layer, on a
# DEF with an output two tracks off its input and a pkt_out pin off its
# pkt_in pin, and on a folder without the files.
PIN_ORDER_TEST ?= build/flowtest/pin_order
test-pin-order-check:
	rm -rf $(PIN_ORDER_TEST) && mkdir -p $(PIN_ORDER_TEST)/layer $(PIN_ORDER_TEST)/empty
	cp $(PIN_ORDER)/alpheratz_cfo_west.csv $(PIN_ORDER)/alpheratz_cfo_packets.csv $(PIN_ORDER_TEST)/layer/
	sed -f tests/cases/pin_order_layer.sed $(PIN_ORDER)/alpheratz_cfo_east.csv > $(PIN_ORDER_TEST)/layer/alpheratz_cfo_east.csv
	! $(PYTHON) scripts/check_pin_order.py $(PIN_ORDER_DEF) $(PIN_ORDER_TEST)/layer > $(PIN_ORDER_TEST)/layer.txt
	grep -F 'out_data[17]: east M3 track' $(PIN_ORDER_TEST)/layer.txt
	grep -q '^FAIL  east: edge, layer, track and offset of every pin as in the DEF' $(PIN_ORDER_TEST)/layer.txt
	sed -n '1,/^END PINS/p' $(PIN_ORDER_DEF) | sed -f tests/cases/pin_order_moved.sed > $(PIN_ORDER_TEST)/moved.def
	! $(PYTHON) scripts/check_pin_order.py $(PIN_ORDER_TEST)/moved.def $(PIN_ORDER) > $(PIN_ORDER_TEST)/moved.txt
	grep -q '^FAIL  DEF: [0-9]* outputs, each within one track of its input' $(PIN_ORDER_TEST)/moved.txt
	grep -F 'out_data[17] is 2 tracks from in_data[17]' $(PIN_ORDER_TEST)/moved.txt
	grep -q '^FAIL  DEF: [0-9]* pkt_out pins, each straight above its pkt_in pin' $(PIN_ORDER_TEST)/moved.txt
	grep -F 'pkt_out_data[5] is not straight above pkt_in_data[5]' $(PIN_ORDER_TEST)/moved.txt
	! $(PYTHON) scripts/check_pin_order.py $(PIN_ORDER_DEF) $(PIN_ORDER_TEST)/empty > $(PIN_ORDER_TEST)/empty.txt
	grep -q '^FAIL  $(PIN_ORDER_TEST)/empty/alpheratz_cfo_west.csv is missing' $(PIN_ORDER_TEST)/empty.txt

# The hand-off constraints against the project's on the hand-off netlist,
# each corner, mode and side in a session of its own
HANDOFF_SDC_CHECK ?= build/checks/handoff_sdc
check-handoff-sdc:
	rm -rf $(HANDOFF_SDC_CHECK) && mkdir -p $(HANDOFF_SDC_CHECK)
	for corner in SS FF; do for mode in func shift; do for side in project handoff; do \
	        sdc=$(HANDOFF)/alpheratz_cfo.$$mode.sdc; test $$side = handoff || sdc=constraints/alpheratz_cfo.$$mode.sdc; \
	        CORNER=$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SDC=$$sdc \
	        NETLIST=$(HANDOFF)/alpheratz_cfo.v SPEF=$(HANDOFF)/alpheratz_cfo.spef \
	        TILE_LIB=$(HANDOFF)/cfo_tile_$$(echo $$corner | tr A-Z a-z).lib OUT=$(HANDOFF_SDC_CHECK)/$${side}_$${mode}_$$corner.txt \
	            $(HANDOFF_TIMING) scripts/handoff_slack.tcl > $(HANDOFF_SDC_CHECK)/$${side}_$${mode}_$$corner.log 2>&1 || \
	            { tail -n 3 $(HANDOFF_SDC_CHECK)/$${side}_$${mode}_$$corner.log; exit 1; }; \
	done; done; done
	$(PYTHON) scripts/check_handoff_sdc.py --tables $(HANDOFF_SDC_CHECK) --modes func shift --corners SS FF \
	    --sdc $(HANDOFF)/alpheratz_cfo.func.sdc $(HANDOFF)/alpheratz_cfo.shift.sdc

# Every level from its sources to GDS and through sign-off, the tile first,
# since the top's check of levels reads the tile's run, then the ECO on the
# top's base, which must match the committed digests, and its sign-off. A release is
# signed off with SIGNOFF_FLAGS=--release. A failing level does
# not stop the next one; the target fails at the end if any did.
.PHONY: signoff
signoff:
	$(MAKE) tile-final tile-views tile-image-routed
	$(SIGNOFF) run signoff/cfo_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(TILE)/signoff > $(TILE)/signoff.txt 2>&1; \
	    echo $$? > $(TILE)/signoff.status; tail -n 3 $(TILE)/signoff.txt
	$(MAKE) top-final top-image-routed
	$(SIGNOFF) run signoff/alpheratz_cfo.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(TOP)/signoff > $(TOP)/signoff.txt 2>&1; \
	    echo $$? > $(TOP)/signoff.status; tail -n 3 $(TOP)/signoff.txt
	rm -f $(ECO)/signoff.status
	$(MAKE) eco-final eco-synth-full handoff && \
	    { $(SIGNOFF) run signoff/alpheratz_cfo_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO)/signoff > $(ECO)/signoff.txt 2>&1; \
	      echo $$? > $(ECO)/signoff.status; tail -n 3 $(ECO)/signoff.txt; } || echo 1 > $(ECO)/signoff.status
	$(MAKE) -k own-checks; echo $$? > build/own-checks.status
	test "$$(cat $(TILE)/signoff.status)" = 0 && test "$$(cat $(TOP)/signoff.status)" = 0 && \
	    test "$$(cat $(ECO)/signoff.status)" = 0 && test "$$(cat build/own-checks.status)" = 0

# The project's own checks of the final layouts, beside the sign-off command:
# scan shift through every chain, flat timing across the hierarchy, the
# views and the hand-off constraints against the layouts, the pin order,
# the targets, the four-state run, both levels' stitched netlists proved
# equal to their RTL and their routed netlists to the stitched ones.
.PHONY: own-checks own-scan-shift
own-checks: own-scan-shift flat-timing check-views check-handoff-views check-handoff-sdc check-pin-order check-targets xprop \
    tile-equivalence top-equivalence tile-equivalence-routed top-equivalence-routed \
    spare-report check-base-digest eco-wires eco-equivalence
own-scan-shift:
	$(MAKE) scan-shift-tile scan-shift-top SCAN_TILE_NETLIST=$(TILE)/final.v SCAN_TOP_NETLIST=$(TOP)/final.v

# Floorplan and scan targets of the placed design
check-floorplan: $(TILE)/6_place.odb $(TOP)/6_place.odb
	$(PYTHON) scripts/check_floorplan.py tile $(TILE)/6_place.def flow/cfo_tile.mk
	$(PYTHON) scripts/check_floorplan.py top $(TOP)/6_place.def flow/alpheratz_cfo.mk --lef $(TILE)/cfo_tile.lef

# The check must fail on a pin that is off its input's track.
test-floorplan-check:
	@mkdir -p build/flowtest
	! $(PYTHON) scripts/check_floorplan.py tile tests/cases/floorplan_bad_tile.def flow/cfo_tile.mk \
	    > build/flowtest/floorplan_bad_tile.txt
	grep -q 'FAIL: out_data\[1\] is 0.096 um from the height of in_data\[1\]' build/flowtest/floorplan_bad_tile.txt

# Spare groups of both levels: regions, cells and area by kind, share of the
# standard-cell area, and the largest distance from a standard cell to a
# complete group (every cell of the tile, the top's band)
SPARE_TILE_DEF ?= $(TILE)/final.def
SPARE_TOP_DEF ?= $(TOP)/final.def
.PHONY: spare-report spare-report-tile spare-report-top test-spare-report
spare-report: spare-report-tile spare-report-top
spare-report-tile:
	@mkdir -p $(TILE)/reports
	$(PYTHON) scripts/spare_report.py tile $(SPARE_TILE_DEF) $(TILE)/spare_groups.txt > $(TILE)/reports/spares.txt; \
	    status=$$?; cat $(TILE)/reports/spares.txt; exit $$status
spare-report-top:
	@mkdir -p $(TOP)/reports
	$(PYTHON) scripts/spare_report.py top $(SPARE_TOP_DEF) $(TOP)/spare_groups.txt --lef $(TILE)/cfo_tile.lef \
	    > $(TOP)/reports/spares.txt; status=$$?; cat $(TOP)/reports/spares.txt; exit $$status

# The report must fail on the tile's DEF with group 12 taken out.
SPARE_TEST := build/flowtest/spares
test-spare-report:
	rm -rf $(SPARE_TEST) && mkdir -p $(SPARE_TEST)
	sed -f tests/cases/spare_group_removed.sed $(SPARE_TILE_DEF) > $(SPARE_TEST)/group_removed.def
	grep -q '^ *- spare_11_flop_0 ' $(SPARE_TEST)/group_removed.def
	! grep -q '^ *- spare_12_[a-z0-9]*_[0-9]* ' $(SPARE_TEST)/group_removed.def
	! $(PYTHON) scripts/spare_report.py tile $(SPARE_TEST)/group_removed.def $(TILE)/spare_groups.txt \
	    > $(SPARE_TEST)/group_removed.txt
	grep -q '^FAIL: group 12 is missing' $(SPARE_TEST)/group_removed.txt
	grep -q '^spare report: FAIL' $(SPARE_TEST)/group_removed.txt

# Equivalence of the tile's last netlist through global placement (scan
# chains stitched) with its RTL, scan_en held low
tile-equivalence: $(TILE)/5_stitch.odb
	@mkdir -p $(TILE)/reference
	$(REFERENCE) cfo_tile $(TILE)/reference/ref.v $(call sources,cfo_tile) > $(TILE)/logs/reference.log 2>&1
	$(EQUIVALENCE) $(TILE)/equivalence tools/equivalence_tile.yaml $(TILE)/reference/ref.v $(TILE)/5_stitch.v \
	    $(TILE)/synth/stages > $(TILE)/logs/equivalence.log 2>&1

# The same for the top, synthesized around the tile as a black box. The tiles
# and the SRAMs are compared at their pins.
.PHONY: top-equivalence test-equivalence
# The RTL reference and its black-box declarations are a stage of their own,
# since the ECO's patch proof reads the same declarations.
$(TOP)/reference.stamp: FORCE
	@mkdir -p $(TOP)/reference $(TOP)/logs
	@$(stamp) $@ $(call sources,alpheratz_cfo) tools/reference.sh
$(TOP)/reference/ref.v $(TOP)/reference/ref.v.boxes &: $(TOP)/reference.stamp
	$(REFERENCE) alpheratz_cfo $(TOP)/reference/ref.v blackbox=cfo_tile $(call sources,alpheratz_cfo) \
	    > $(TOP)/logs/reference.log 2>&1
top-equivalence: $(TOP)/5_stitch.odb $(TOP)/reference/ref.v
	$(EQUIVALENCE) $(TOP)/equivalence tools/equivalence_top.yaml $(TOP)/reference/ref.v $(TOP)/5_stitch.v \
	    $(TOP)/synth/stages > $(TOP)/logs/equivalence.log 2>&1 || { tail -n 3 $(TOP)/logs/equivalence.log; exit 1; }

# Libraries that the changed gate of a negative case is picked from
EQUIVALENCE_CELLS := $(foreach vt,LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))

# The top's proof must fail on its netlist with one gate changed in the cone
# of the NCO register that gives tile 2 bit 23 of its start phase, at a
# tile_phase pin of tile 2 or 6. The gate is picked on the current netlist,
# and the test fails if none is found.
EQUIVALENCE_NEGATIVE := build/checks/negative/equivalence
test-equivalence: top-equivalence
	rm -rf $(EQUIVALENCE_NEGATIVE) && mkdir -p $(EQUIVALENCE_NEGATIVE)
	$(PYTHON) tools/equivalence_fault.py $(TOP)/5_stitch.v $(EQUIVALENCE_NEGATIVE)/5_stitch.v 'u_nco.tile_phase[71]' \
	    $(EQUIVALENCE_CELLS)
	tools/equivalence_fails.sh $(EQUIVALENCE_NEGATIVE)/job 'u_tile[26]\.tile_phase\[' \
	    $(EQUIVALENCE) $(EQUIVALENCE_NEGATIVE)/job tools/equivalence_top.yaml $(TOP)/reference/ref.v \
	    $(EQUIVALENCE_NEGATIVE)/5_stitch.v $(TOP)/synth/stages

# Equivalence of each level's routed netlist with its stitched one, scan_en
# held low and every register paired with its namesake. With the proofs of
# the stitched netlists, the netlists in the GDS are proved equal to the RTL.
.PHONY: tile-equivalence-routed top-equivalence-routed test-equivalence-routed
tile-equivalence-routed: tile-equivalence $(TILE)/final.gds
	$(EQUIVALENCE) routed $(TILE)/equivalence_routed tools/equivalence_tile_routed.yaml $(TILE)/5_stitch.v \
	    $(TILE)/final.v $(TILE)/reference/ref.v.boxes > $(TILE)/logs/equivalence_routed.log 2>&1 || \
	    { tail -n 3 $(TILE)/logs/equivalence_routed.log; exit 1; }
top-equivalence-routed: top-equivalence $(TOP)/final.gds
	$(EQUIVALENCE) routed $(TOP)/equivalence_routed tools/equivalence_top_routed.yaml $(TOP)/5_stitch.v \
	    $(TOP)/final.v $(TOP)/reference/ref.v.boxes > $(TOP)/logs/equivalence_routed.log 2>&1 || \
	    { tail -n 3 $(TOP)/logs/equivalence_routed.log; exit 1; }

# Each routed proof must fail on its routed netlist with one gate changed,
# at the data pin of the register whose cone holds the gate: the tile's bit 9
# of lane 7's table phase and the top's NCO register of the proof above.
EQUIVALENCE_ROUTED_NEGATIVE := build/checks/negative/equivalence_routed
test-equivalence-routed: tile-equivalence-routed top-equivalence-routed
	rm -rf $(EQUIVALENCE_ROUTED_NEGATIVE) && mkdir -p $(EQUIVALENCE_ROUTED_NEGATIVE)
	$(PYTHON) tools/equivalence_fault.py $(TILE)/final.v $(EQUIVALENCE_ROUTED_NEGATIVE)/cfo_tile.v \
	    'g_lane[7].u_lane.table_phase[9]' $(EQUIVALENCE_CELLS)
	tools/equivalence_fails.sh $(EQUIVALENCE_ROUTED_NEGATIVE)/tile 'g_lane\[7\]\.u_lane\.table_phase\[9\][^ ]*:data' \
	    $(EQUIVALENCE) routed $(EQUIVALENCE_ROUTED_NEGATIVE)/tile tools/equivalence_tile_routed.yaml $(TILE)/5_stitch.v \
	    $(EQUIVALENCE_ROUTED_NEGATIVE)/cfo_tile.v $(TILE)/reference/ref.v.boxes
	$(PYTHON) tools/equivalence_fault.py $(TOP)/final.v $(EQUIVALENCE_ROUTED_NEGATIVE)/alpheratz_cfo.v \
	    'u_nco.tile_phase[71]' $(EQUIVALENCE_CELLS)
	tools/equivalence_fails.sh $(EQUIVALENCE_ROUTED_NEGATIVE)/top 'u_nco\.tile_phase\[71\][^ ]*:data' \
	    $(EQUIVALENCE) routed $(EQUIVALENCE_ROUTED_NEGATIVE)/top tools/equivalence_top_routed.yaml $(TOP)/5_stitch.v \
	    $(EQUIVALENCE_ROUTED_NEGATIVE)/alpheratz_cfo.v $(TOP)/reference/ref.v.boxes

# Checks of every landing (the README's test command)
.PHONY: ci test
ci test:
	bash scripts/ci.sh

# metal-only ECO of the top: the patch and its spares, then the layout,
# and the digest of the base
include eco/eco_netlist.mk
include eco/eco_layout.mk
include eco/eco_rehearsal.mk
