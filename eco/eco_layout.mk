# Metal-only ECO of the top on its routed base, and the digest of the base

ECO ?= build/alpheratz_cfo_eco
ECO_EDITS ?= $(ECO)/map/edits.json
ECO_KIT := $(FLOW_HOME)/platforms/asap7
BASE_LEVELS := cfo_tile alpheratz_cfo

# The scratch routing depends on the thread count, so it is fixed here.
ECO_THREADS = 4

# New wires of the patch nets stay on M2 to M5. Their old wires come off
# wherever they ran, up to M7.
ECO_TOP_LAYER := M5

eco_settings = $(top_late) BUILD=$(ECO) THREADS=$(ECO_THREADS)

.PHONY: eco-apply eco-route eco-final eco-wires test-eco-wires eco-timing eco-layers \
        base-digest check-base-digest test-base-digest

eco-apply: $(ECO)/patched.def
eco-route: $(ECO)/spliced.def
eco-final: $(ECO)/final.gds

$(ECO)/edits.tcl: $(ECO_EDITS) scripts/eco_route.py
	@mkdir -p $(ECO)/logs $(ECO)/reports
	$(PYTHON) scripts/eco_route.py edits $< $@

# The ECO lands only on a base whose cells and base layers equal the
# committed digests of both levels.
$(ECO)/base_digest.ok: $(TOP)/final.gds $(foreach level,$(BASE_LEVELS),eco/base_digest_$(level).json) scripts/base_digest.py
	@mkdir -p $(ECO)
	rm -f $@
	$(foreach level,$(BASE_LEVELS),$(call base_digest,check,$(level)) &&) touch $@

# The base's final stage is a prerequisite, so that a changed base is
# rebuilt (tile included) and the ECO redone on it.
$(ECO)/patched.def $(ECO)/patch_nets.txt &: $(TOP)/final.gds $(ECO)/base_digest.ok $(ECO)/edits.tcl flow/eco_apply.tcl
	BASE_DB=$(TOP)/final.odb EDITS_TCL=$(ECO)/edits.tcl PATCHED_DEF=$(ECO)/patched.def \
	    PATCH_NETS=$(ECO)/patch_nets.txt THREADS=$(ECO_THREADS) $(LAYOUT) flow/eco_apply.tcl > $(ECO)/logs/eco_apply.log 2>&1 || \
	    { grep FAIL $(ECO)/logs/eco_apply.log; rm -f $(ECO)/patched.def; exit 1; }

$(ECO)/scratch.def: $(ECO)/patched.def $(ECO)/patch_nets.txt scripts/eco_route.py
	$(PYTHON) scripts/eco_route.py scratch $(ECO)/patched.def $(ECO)/patch_nets.txt $@ \
	    --lef $(ECO_KIT)/lef/asap7_tech_1x_201209.lef

$(ECO)/scratch_routed.def: $(ECO)/scratch.def flow/eco_route.tcl
	$(eco_settings) ECO_TOP_LAYER=$(ECO_TOP_LAYER) SCRATCH_DEF=$< ROUTED_DEF=$@ $(LAYOUT) flow/eco_route.tcl \
	    > $(ECO)/logs/eco_route.log 2>&1

$(ECO)/spliced.def: $(ECO)/patched.def $(ECO)/scratch_routed.def $(ECO)/patch_nets.txt
	$(PYTHON) scripts/eco_route.py splice $(ECO)/patched.def $(ECO)/scratch_routed.def $(ECO)/patch_nets.txt $@

$(ECO)/9_splice.odb: $(ECO)/spliced.def flow/eco_final.tcl
	$(eco_settings) SPLICED_DEF=$< $(LAYOUT) flow/eco_final.tcl > $(ECO)/logs/eco_final.log 2>&1

# the base's final stage on the spliced database, the tile's GDS merged in
$(ECO)/final.gds: $(ECO)/9_splice.odb flow/final.tcl flow/extract.tcl
	$(eco_settings) ROUTED=9_splice $(LAYOUT) flow/final.tcl > $(ECO)/logs/final.log 2>&1
	DEF=$(ECO)/final.def SPEF=$(ECO)/final.spef TILE_LEF=$(TILE)/cfo_tile.lef $(EXTRACT) > $(ECO)/logs/final_extract.log 2>&1
	$(PYTHON) flow/merge_gds.py $(ECO)/own.gds $(TILE)/final.gds $@ >> $(ECO)/logs/final.log 2>&1

# Only the patch nets' wiring may differ from the base, and no cell.
eco-wires: $(ECO)/final.gds
	$(PYTHON) scripts/eco_wires.py $(TOP)/final.def $(ECO)/final.def $(ECO)/patch_nets.txt

# The check must fail on the ECO's DEF with one held net's wire moved by 36 nm.
ECO_WIRES_TEST := build/flowtest/eco_wires
test-eco-wires: $(ECO)/final.gds
	@mkdir -p $(ECO_WIRES_TEST)
	$(PYTHON) tests/cases/eco_wire_moved.py $(ECO)/final.def $(ECO)/patch_nets.txt $(ECO_WIRES_TEST)/moved.def
	@if $(PYTHON) scripts/eco_wires.py $(TOP)/final.def $(ECO_WIRES_TEST)/moved.def $(ECO)/patch_nets.txt \
	        > $(ECO_WIRES_TEST)/moved.log 2>&1; then \
	    echo "FAIL  the wiring check passed a DEF with a held net's wire moved"; exit 1; fi
	@grep FAIL $(ECO_WIRES_TEST)/moved.log
	@echo "PASS  the wiring check stops on a moved wire"

# Timing of the base and the ECO at each corner in both modes, the tiles by
# their views, three sessions at a time
eco_timing = mkdir -p $(1); for mode in func shift; do \
	for corner in SS TT FF; do \
	    CORNER=$$corner MODE=$$mode OUT=$(1) NETLIST=$(2)/final.v SPEF=$(2)/final.spef \
	    TILE_LIB=$(TILE)/cfo_tile_$$(echo $$corner | tr A-Z a-z).lib PATCH_NETS=$(ECO)/patch_nets.txt \
	    PLATFORM_DIR=$(ECO_KIT) $(STA) -threads 1 -no_init -exit scripts/eco_timing.tcl \
	        > $(1)/$${mode}_$$corner.log 2>&1 & \
	done; wait; done; \
	for mode in func shift; do for corner in ss tt ff; do \
	    test -s $(1)/$${mode}_$$corner.txt || { echo "FAIL  no timing of $(2) in $$mode at $$corner"; exit 1; }; \
	    cat $(1)/$${mode}_$$corner.txt; \
	done; done

eco-timing: $(ECO)/final.gds
	@echo "== base $(TOP)"
	@$(call eco_timing,$(ECO)/timing/base,$(TOP))
	@echo "== ECO $(ECO)"
	@$(call eco_timing,$(ECO)/timing/eco,$(ECO))

# Digest of each level's base: cell places from the final DEF and the
# layers below M1 from the final GDS. base-digest writes the committed
# files, check-base-digest compares the rebuilt base with them.
base_digest = $(PYTHON) scripts/base_digest.py $(1) --def build/$(2)/final.def --gds build/$(2)/final.gds \
    --digest eco/base_digest_$(2).json

base-digest: $(TOP)/final.gds
	@$(foreach level,$(BASE_LEVELS),$(call base_digest,write,$(level)) || exit 1;)

check-base-digest: $(TOP)/final.gds
	@failed=0; $(foreach level,$(BASE_LEVELS),$(call base_digest,check,$(level)) || failed=1;) exit $$failed

# The check must stop on the top's DEF with one cell moved by a site, against
# a digest of the top's base written for the test.
DIGEST_TEST := build/flowtest/base_digest
test-base-digest:
	@mkdir -p $(DIGEST_TEST)
	$(PYTHON) scripts/base_digest.py write --def $(TOP)/final.def --gds $(TOP)/final.gds --digest $(DIGEST_TEST)/base.json
	$(PYTHON) tests/cases/base_digest_moved.py $(TOP)/final.def $(DIGEST_TEST)/moved.def
	@if $(PYTHON) scripts/base_digest.py check --def $(DIGEST_TEST)/moved.def --gds $(TOP)/final.gds \
	        --digest $(DIGEST_TEST)/base.json > $(DIGEST_TEST)/moved.log 2>&1; then \
	    echo "FAIL  the digest check passed a base with a cell moved"; exit 1; fi
	@grep FAIL $(DIGEST_TEST)/moved.log
	@grep -q 'a cell moved' $(DIGEST_TEST)/moved.log || { echo "FAIL  the check did not name the moved cell's master"; exit 1; }
	@echo "PASS  the digest check stops on a moved cell"

# layers on which the ECO's GDS differs from the base's
eco-layers: $(ECO)/final.gds
	$(PYTHON) scripts/gds_layers_changed.py $(TOP)/final.gds $(ECO)/final.gds --threads $(ECO_THREADS) \
	    --out $(ECO)/reports/layers_changed.tsv
