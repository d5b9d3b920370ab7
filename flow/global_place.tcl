# Global placement, timing driven, with the first repair of slew and load

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_swap

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# scan_en gets its own tree once the chains are stitched, so the placer's
# repair leaves it alone.
set_dont_touch [get_nets scan_en]

# The revision tie cells and their nets are held from here on. The repair
# otherwise serves one bit's loads from a neighbouring bit's cell and
# removes the cell, so the pair that a metal change needs is gone.
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {u_revision\.g_bit\\?\[\d+\\?\]\.u_(high|low)$} [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}

# The placer's own timing repair, kept from its passes at 30% and 18%
# overflow, buffered the top's adders while their cells still lay apart
# (18.6% more area, about 9,700 buffers, eleven of them inside one carry
# chain on the worst path once the chain had closed up). At the top it is
# left out, and repair follows the detailed placement.
set keep_repair [expr {[info exists ::env(PLACE_REPAIR)] && $::env(PLACE_REPAIR) ne "" ? $::env(PLACE_REPAIR) : 1}]
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed 1 \
    -keep_resize_below_overflow $keep_repair
estimate_parasitics -placement
repair_design

save_stage 4_gplace
