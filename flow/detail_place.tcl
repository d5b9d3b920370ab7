# Detailed placement with setup repair on placement parasitics

source $::env(FLOW_DIR)/setup.tcl
load_stage 5_stitch

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# The tile's outputs leave through strong buffers. A port register alone
# drove the top's long scan return wire with a 210 ps slew.
if {$::env(LEVEL) eq "tile"} {
    buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
}

# An input that meets logic rather than a register gets a buffer of its own
# (in_valid and est_en meet the enable gates).
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in {clk scan_en}} continue
    set net [$bterm getNet]
    set logic 0
    foreach iterm [$net getITerms] {
        if {![string match {SDFH*} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
    }
    if {$logic} {
        set label [regsub -all {\W} $name _]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
            -buffer_name input_$label -net_name ${label}_buffered
    }
}

# At the top a margin below zero ends the repair as soon as no end misses
# by more than it, in place of aiming past zero for the wires to come.
detailed_placement
estimate_parasitics -placement
if {[info exists ::env(PLACE_SETUP_MARGIN)] && $::env(PLACE_SETUP_MARGIN) ne ""} {
    repair_timing -setup -skip_pin_swap -setup_margin $::env(PLACE_SETUP_MARGIN)
} else {
    repair_timing -setup -skip_pin_swap
}
detailed_placement
improve_placement
check_placement -verbose

save_stage 6_place 1
