# Worst slacks and port slacks of the hand-off netlist at one corner under one SDC

set corner $::env(CORNER)

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

foreach name {NETLIST SPEF TILE_LIB SDC} {
    if {![file readable $::env($name)]} { fail "$name $::env($name) is missing" }
}

# libraries of the corner and the tile's model
set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach group [list AO_LVT_${corner}_nldm_211120.lib.gz INVBUF_LVT_${corner}_nldm_220122.lib.gz \
                   OA_LVT_${corner}_nldm_211120.lib.gz SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
                   SEQ_LVT_${corner}_nldm_220123.lib INVBUF_RVT_${corner}_nldm_220122.lib.gz] {
    read_liberty $libs/asap7sc7p5t_$group
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $libs/$macro.lib
}
read_liberty $::env(TILE_LIB)

read_verilog $::env(NETLIST)
link_design alpheratz_cfo
read_spef $::env(SPEF)

# The project's constraints measure the routed tree for their port budgets.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc ps {value} {
    if {[string is double -strict $value] && abs($value) < 1e20} {
        return [format %.3f $value]
    }
    return inf
}

set table [open $::env(OUT) w]
puts $table "setup [ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $table "hold [ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
foreach port [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]] {
    set pin [get_ports $port]
    puts $table "$port [ps [get_property $pin slack_max]] [ps [get_property $pin slack_min]]"
}
close $table
puts "$corner: slacks of [file tail $::env(SDC)] in $::env(OUT)"
