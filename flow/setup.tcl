# Libraries, parasitics and settings shared by every layout stage

set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# the layout tool's own commands
source $::env(LAYOUT_HOOKS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}

# hardened tile abstract at the top
if {[info exists ::env(TILE_LEF)] && $::env(TILE_LEF) ne ""} {
    read_lef $::env(TILE_LEF)
}

# Timing at the slow corner unless a view of another is written, or at each
# of CORNERS from the clock tree on. LVT is the cell set until the Vt swaps
# after the clock tree, and the RVT buffers only give the port drivers.
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    set corners [split $::env(CORNERS) ,]
    define_corners {*}$corners
} else {
    set corners [list [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]]
}
set corner [lindex $corners 0]
set libs $platform/lib/NLDM
foreach lib_corner $corners {
    set scope [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? [list -corner $lib_corner] : {}}]
    foreach group {AO_LVT_${lib_corner}_nldm_211120.lib.gz INVBUF_LVT_${lib_corner}_nldm_220122.lib.gz
                   OA_LVT_${lib_corner}_nldm_211120.lib.gz SIMPLE_LVT_${lib_corner}_nldm_211120.lib.gz
                   SEQ_LVT_${lib_corner}_nldm_220123.lib INVBUF_RVT_${lib_corner}_nldm_220122.lib.gz} {
        read_liberty {*}$scope $libs/asap7sc7p5t_[subst $group]
    }
    foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
        read_liberty {*}$scope $libs/$macro.lib
    }
    if {[info exists ::env(TILE_LEF)] && $::env(TILE_LEF) ne ""} {
        set view _[string tolower $lib_corner].lib
        read_liberty {*}$scope [string map [list _ss.lib $view] $::env(TILE_LIB)]
    }
}

# DFFHQx4 has no scan twin, and the weak xp cells crowd the pins. The two
# larger HB delay cells share the xp names but are kept for hold repair.
# With all four free, the repair chained HB1 cells of 12 ps at FF where one
# HB4 of 30 ps served.
set_dont_use {*_ASAP7_75t_R DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
              *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Behind the tree the constraints take their port budgets from its mean
# arrival, and clocks are propagated.
proc load_stage {name} {
    read_db $::build/$name.odb
    read_sdc $::env(SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::platform/setRC.tcl
}

proc save_stage {name {def 0}} {
    write_db $::build/$name.odb
    if {$def} { write_def $::build/$name.def }
}
