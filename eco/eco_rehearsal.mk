# Rehearsal of a metal-only ECO on the routed tile: one register's
# next-state cone built again from spare cells and the old gates cut out,
# with the function kept. It shows the tile's spares usable and is not
# released.

REHEARSAL := build/cfo_tile_rehearsal
rehearsal_settings = $(tile_late) BUILD=$(REHEARSAL) THREADS=$(ECO_THREADS)

.PHONY: rehearsal rehearsal-wires rehearsal-layers rehearsal-signoff
rehearsal: $(REHEARSAL)/final.gds

$(REHEARSAL)/patch.json: $(TILE)/final.gds scripts/eco_rehearsal.py
	@mkdir -p $(REHEARSAL)/logs $(REHEARSAL)/reports
	$(PYTHON) scripts/eco_rehearsal.py --netlist $(TILE)/final.v --out $@ > $(REHEARSAL)/patch.log
	@cat $(REHEARSAL)/patch.log

# spares only: the cut-out gates are not taken back in place
$(REHEARSAL)/edits.json: $(REHEARSAL)/patch.json scripts/eco_map.py
	$(PYTHON) scripts/eco_map.py --def $(TILE)/final.def --patch $< --limit auto --spares-only --out $@ \
	    > $(REHEARSAL)/map.log 2>&1 || { tail -n 3 $(REHEARSAL)/map.log; exit 1; }
	@tail -n 1 $(REHEARSAL)/map.log

$(REHEARSAL)/edits.tcl: $(REHEARSAL)/edits.json scripts/eco_route.py
	$(PYTHON) scripts/eco_route.py edits $< $@

$(REHEARSAL)/patched.def $(REHEARSAL)/patch_nets.txt &: $(REHEARSAL)/edits.tcl flow/eco_apply.tcl
	BASE_DB=$(TILE)/final.odb EDITS_TCL=$(REHEARSAL)/edits.tcl PATCHED_DEF=$(REHEARSAL)/patched.def \
	    PATCH_NETS=$(REHEARSAL)/patch_nets.txt THREADS=$(ECO_THREADS) $(LAYOUT) flow/eco_apply.tcl \
	    > $(REHEARSAL)/logs/eco_apply.log 2>&1 || { grep FAIL $(REHEARSAL)/logs/eco_apply.log; rm -f $(REHEARSAL)/patched.def; exit 1; }

$(REHEARSAL)/scratch.def: $(REHEARSAL)/patched.def $(REHEARSAL)/patch_nets.txt scripts/eco_route.py
	$(PYTHON) scripts/eco_route.py scratch $(REHEARSAL)/patched.def $(REHEARSAL)/patch_nets.txt $@ \
	    --lef $(ECO_KIT)/lef/asap7_tech_1x_201209.lef

$(REHEARSAL)/scratch_routed.def: $(REHEARSAL)/scratch.def flow/eco_route.tcl
	$(rehearsal_settings) SCRATCH_DEF=$< ROUTED_DEF=$@ $(LAYOUT) flow/eco_route.tcl > $(REHEARSAL)/logs/eco_route.log 2>&1

$(REHEARSAL)/spliced.def: $(REHEARSAL)/patched.def $(REHEARSAL)/scratch_routed.def $(REHEARSAL)/patch_nets.txt
	$(PYTHON) scripts/eco_route.py splice $(REHEARSAL)/patched.def $(REHEARSAL)/scratch_routed.def \
	    $(REHEARSAL)/patch_nets.txt $@

$(REHEARSAL)/9_splice.odb: $(REHEARSAL)/spliced.def flow/eco_final.tcl
	$(rehearsal_settings) SPLICED_DEF=$< $(LAYOUT) flow/eco_final.tcl > $(REHEARSAL)/logs/eco_final.log 2>&1

$(REHEARSAL)/final.gds: $(REHEARSAL)/9_splice.odb flow/final.tcl flow/extract.tcl
	$(rehearsal_settings) ROUTED=9_splice $(LAYOUT) flow/final.tcl > $(REHEARSAL)/logs/final.log 2>&1
	DEF=$(REHEARSAL)/final.def SPEF=$(REHEARSAL)/final.spef $(EXTRACT) > $(REHEARSAL)/logs/final_extract.log 2>&1

rehearsal-wires: $(REHEARSAL)/final.gds
	$(PYTHON) scripts/eco_wires.py $(TILE)/final.def $(REHEARSAL)/final.def $(REHEARSAL)/patch_nets.txt

rehearsal-layers: $(REHEARSAL)/final.gds
	$(PYTHON) scripts/gds_layers_changed.py $(TILE)/final.gds $(REHEARSAL)/final.gds --threads $(ECO_THREADS) \
	    --out $(REHEARSAL)/reports/layers_changed.tsv

# judged by the checks that a function-keeping ECO must pass
rehearsal-signoff: $(REHEARSAL)/final.gds
	$(SIGNOFF) run signoff/cfo_tile_rehearsal.toml --only frozen,equiv,rtl,lvs,drc,slack -j $(THREADS) \
	    --out $(REHEARSAL)/signoff > $(REHEARSAL)/signoff.txt 2>&1; status=$$?; tail -n 3 $(REHEARSAL)/signoff.txt; exit $$status
