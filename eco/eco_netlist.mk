# Netlist half of the metal-only ECO: synthesis of the patched RTL with the
# spare cells' logic kinds, the patch against the routed base, its proof,
# and the mapping of the patch gates onto the base's spare cells.

ECO := build/alpheratz_cfo_eco
ECO_RTL_FILES ?= $(call sources,alpheratz_cfo_eco)
ECO_BASE ?= $(TOP)
# synthesis at the base's thread count
ECO_SYNTH_THREADS := $(alpheratz_cfo_THREADS)
ECO_BOXES ?= $(TOP)/reference/ref.v.boxes
ECO_SPARE_CELLS := NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L INVx1_ASAP7_75t_L \
    AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AO21x1_ASAP7_75t_L BUFx2_ASAP7_75t_L
ECO_LIBERTY = $(EQUIVALENCE_CELLS) $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
    fakeram_256x64.lib fakeram7_128x64.lib fakeram7_256x32.lib) $(TILE)/cfo_tile_ss.lib
# Largest Manhattan distance from a patch gate's anchor to its spare (um).
# auto takes the largest distance between a spare group and its nearest
# neighbour in the base DEF, rounded up to 10 um, so that a gate between two
# groups still reaches one (runs/eco_patch.rst).
ECO_MAP_LIMIT ?= auto

.PHONY: eco-synth eco-synth-full eco-patch eco-map test-eco-map

# The patched RTL (make eco-sources) with the base's script, constraints,
# register policy and tile view, and only the spare mix for the logic. The
# tile's view is read from the base build as it stands, not remade here.
eco-synth: $(ECO)/synth/alpheratz_cfo.v
$(ECO)/synth.stamp: eco-sources FORCE
	@mkdir -p $(ECO)
	@$(stamp) $@ $(ECO_RTL_FILES) constraints/alpheratz_cfo.func.sdc tools/synth.tcl tools/synth_eco.tcl \
	    $(TILE)/cfo_tile_ss.lib '=$(ECO_SPARE_CELLS)'
$(ECO)/synth/alpheratz_cfo.v: $(ECO)/synth.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTHESIZE_ECO) $(addprefix cells=,$(ECO_SPARE_CELLS)) top=alpheratz_cfo sdc=constraints/alpheratz_cfo.func.sdc \
	    out=$(@D) threads=$(ECO_SYNTH_THREADS) blackbox=cfo_tile macro_lib=$(TILE)/cfo_tile_ss.lib \
	    -- $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1

# The same RTL with the base's cells too, as sign-off's equiv reference.
# Against the spare-kind netlist the routed ECO, which keeps the base's
# full adders, left 352 multiplier registers undecided in equiv.
eco-synth-full: $(ECO)/synth_full/alpheratz_cfo.v
$(ECO)/synth_full.stamp: eco-sources FORCE
	@mkdir -p $(ECO)
	@$(stamp) $@ $(ECO_RTL_FILES) constraints/alpheratz_cfo.func.sdc tools/synth.tcl $(TILE)/cfo_tile_ss.lib
$(ECO)/synth_full/alpheratz_cfo.v: $(ECO)/synth_full.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTHESIZE) top=alpheratz_cfo sdc=constraints/alpheratz_cfo.func.sdc out=$(@D) threads=$(ECO_SYNTH_THREADS) \
	    blackbox=cfo_tile macro_lib=$(TILE)/cfo_tile_ss.lib -- $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1

# The patch of the routed base, checked in Python on fresh words and by
# SAT on the patched cones, then the patched base proved equal to the new
# netlist (scan_en held low, scan outputs removed, and in the proof's copy
# the scan inputs tied low and the spare cells left out). Only exit 0 passes.
eco-patch: $(ECO)/patch/patch.json
$(ECO)/patch/patch.json: $(ECO)/synth/alpheratz_cfo.v $(ECO_BASE)/final.v scripts/eco_patch.py scripts/eco_netlist.py \
    scripts/liberty_functions.py $(ECO_BOXES)
	@test -s $(ECO_BOXES) || { echo "no $(ECO_BOXES): its black-box declarations are empty"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py --base $(ECO_BASE)/final.v --new $< --liberty $(ECO_LIBERTY) --out $(@D)/work \
	    > $(@D)/patch.log 2>&1 || { tail -n 5 $(@D)/patch.log; exit 1; }
	$(EQUIVALENCE) eco $(@D)/equivalence tools/equivalence_eco.yaml $< $(@D)/work/patched_proof.v $(ECO_BOXES) \
	    > $(@D)/equivalence.log 2>&1 || { tail -n 3 $(@D)/equivalence.log; exit 1; }
	cp $(@D)/work/patch.txt $(@D)/work/patched.v $(@D)/
	cp $(@D)/work/patch.json $@

# Patch gates onto the free spares of the base DEF, nearest first
eco-map: $(ECO)/map/edits.json
$(ECO)/map/edits.json: $(ECO)/patch/patch.json $(ECO_BASE)/final.def scripts/eco_map.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_map.py --def $(ECO_BASE)/final.def --patch $< --limit $(ECO_MAP_LIMIT) --out $@ \
	    > $(@D)/map.log 2>&1 || { tail -n 3 $(@D)/map.log; exit 1; }
	@tail -n 1 $(@D)/map.log

# The mapper must fail, naming the gate, on a patch whose three NAND2 gates
# find two spares of their kind within the limit, and on a limit of 2 um.
ECO_MAP_TEST := build/flowtest/eco_map
test-eco-map:
	rm -rf $(ECO_MAP_TEST) && mkdir -p $(ECO_MAP_TEST)
	$(PYTHON) scripts/eco_map.py --def tests/cases/eco_map_spares.def --patch tests/cases/eco_map_patch.json \
	    --limit 12 --out $(ECO_MAP_TEST)/fits.json > $(ECO_MAP_TEST)/fits.txt
	! $(PYTHON) scripts/eco_map.py --def tests/cases/eco_map_spares.def --patch tests/cases/eco_map_short.json \
	    --limit 12 --out $(ECO_MAP_TEST)/short.json > $(ECO_MAP_TEST)/short.txt
	grep -q '^FAIL: patch gate eco_patch_2 (NAND2x1_ASAP7_75t_L): its 2 spares within 12.0 um are taken' \
	    $(ECO_MAP_TEST)/short.txt
	! $(PYTHON) scripts/eco_map.py --def tests/cases/eco_map_spares.def --patch tests/cases/eco_map_patch.json \
	    --limit 2 --out $(ECO_MAP_TEST)/near.json > $(ECO_MAP_TEST)/near.txt
	grep -q '^FAIL: patch gate eco_patch_[0-9]* ([A-Z0-9a-z_]*) has no free spare of its kind within 2.0 um' \
	    $(ECO_MAP_TEST)/near.txt

# The ECO's routed netlist against the patched RTL, scan_en held low: the
# RTL against the ECO synthesis, then that netlist against the routed one,
# whose unused spares and scan inputs are taken out as in the patch's proof.
# Before stitching the tiles' scan outputs drive the top's, which both sides
# leave out, so the synthesis netlist's copy has those tile pins open.
.PHONY: eco-equivalence
eco-equivalence: $(ECO)/final.gds
	@mkdir -p $(ECO)/reference $(ECO)/logs
	$(REFERENCE) alpheratz_cfo $(ECO)/reference/ref.v blackbox=cfo_tile $(ECO_RTL_FILES) > $(ECO)/logs/reference.log 2>&1
	sed -E 's/\.scan_out\(\{[^}]*\}\)/.scan_out()/' $(ECO)/synth/alpheratz_cfo.v > $(ECO)/reference/synth_scan_off.v
	$(EQUIVALENCE) $(ECO)/equivalence tools/equivalence_top.yaml $(ECO)/reference/ref.v $(ECO)/reference/synth_scan_off.v \
	    $(ECO)/synth/stages > $(ECO)/logs/equivalence.log 2>&1 || { tail -n 3 $(ECO)/logs/equivalence.log; exit 1; }
	$(EQUIVALENCE) eco $(ECO)/equivalence_routed tools/equivalence_eco.yaml $(ECO)/synth/alpheratz_cfo.v $(ECO)/final.v \
	    $(ECO)/reference/ref.v.boxes > $(ECO)/logs/equivalence_routed.log 2>&1 || \
	    { tail -n 3 $(ECO)/logs/equivalence_routed.log; exit 1; }
