# Timing of a routed top at one corner and mode, the tiles by their views,
# with the worst paths through the patch nets

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
file mkdir $out
set tag ${mode}_[string tolower $corner]

foreach name {NETLIST SPEF TILE_LIB PATCH_NETS} {
    if {![file readable $::env($name)]} {
        puts "FAIL  $name $::env($name) is missing"
        exit 1
    }
}

# libraries of the corner
set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $libs/asap7sc7p5t_$group
    }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $libs/$macro.lib
}
read_liberty $::env(TILE_LIB)

read_verilog $::env(NETLIST)
link_design alpheratz_cfo
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/alpheratz_cfo.$mode.sdc
set_propagated_clock [all_clocks]

proc ps {value} { format %.1f $value }

set summary [open $out/$tag.txt w]
puts $summary [format "%s %s setup wns %s ps tns %s ps, hold wns %s ps tns %s ps" $mode $corner \
    [ps [sta::worst_slack -max]] [ps [sta::total_negative_slack -max]] \
    [ps [sta::worst_slack -min]] [ps [sta::total_negative_slack -min]]]

# worst path through each patch net that drives something
set patch [open $::env(PATCH_NETS)]
set names [lsearch -all -inline -not -regexp [split [read $patch] \n] {^(#|$)}]
close $patch
close [open $out/${tag}_patch.rpt w]
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $summary "patch net $name: not in the netlist"
        continue
    }
    # A path end is freed by the next search, so each is read at once.
    set ends {}
    foreach delay {max min} {
        set end [find_timing_paths -through $net -path_delay $delay]
        if {$end eq ""} break
        lappend ends [ps [get_property $end slack]] [get_full_name [get_property $end endpoint]]
    }
    if {[llength $ends] != 4} {
        puts $summary "patch net $name: no timed path"
        continue
    }
    puts $summary [format "patch net %s: setup %s ps to %s, hold %s ps to %s" $name {*}$ends]
    set paths [open $out/${tag}_patch.rpt a]
    puts $paths "==== $name"
    close $paths
    report_checks -through $net -path_delay min_max -digits 1 >> $out/${tag}_patch.rpt
}
close $summary
puts [exec cat $out/$tag.txt]
