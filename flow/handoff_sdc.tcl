# Constraints of one mode for the hand-off, in plain SDC that reads with the
# routed netlist and the kit's libraries alone

set design alpheratz_cfo
set corners [split $::env(CORNERS) ,]
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The layout tool clocks the registers behind a clock gate through it with
# scan_en held high, where OpenSTA does not, and picked one of them as the
# reference of mode shift. Every port of that file was then unconstrained in
# OpenSTA, so the file is written here from the hand-off netlist and SPEF,
# as a chip team will time them.
define_corners {*}$corners
foreach corner $corners {
    foreach group [list AO_LVT_${corner}_nldm_211120.lib.gz INVBUF_LVT_${corner}_nldm_220122.lib.gz \
                       OA_LVT_${corner}_nldm_211120.lib.gz SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
                       SEQ_LVT_${corner}_nldm_220123.lib INVBUF_RVT_${corner}_nldm_220122.lib.gz] {
        read_liberty -corner $corner $libs/asap7sc7p5t_$group
    }
    foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
        read_liberty -corner $corner $libs/$macro.lib
    }
    read_liberty -corner $corner [string map [list _ss.lib _[string tolower $corner].lib] $::env(TILE_LIB)]
}
read_verilog $::env(NETLIST)
link_design $design
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}

# With every corner loaded, the port budgets count from the one register
# that is nearest the mean clock arrival at all of them, so that a single
# file serves each corner's session.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set written $::env(OUT_SDC).written
write_sdc -no_timestamp -digits 3 $written

set file [open $written]
set lines [split [string trim [read $file]] \n]
close $file
file delete $written

# ports and instances by name
set buses {}
foreach port [get_ports *] {
    if {[regexp {^(.+)\[(\d+)\]$} [get_full_name $port] -> bus bit]} {
        dict lappend buses $bus $bit
    }
}
set instances {}
foreach cell [get_cells *] {
    dict lappend instances [get_property $cell ref_name] [get_full_name $cell]
}

# A bus that a command takes whole is named by its wildcard.
proc port_list {names} {
    set bits {}
    set listed {}
    foreach name $names {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend bits $bus $bit
        } else {
            lappend listed $name
        }
    }
    dict for {bus taken} $bits {
        if {[llength $taken] == [llength [dict get $::buses $bus]]} {
            lappend listed "$bus\[*\]"
        } else {
            foreach bit [lsort -integer $taken] { lappend listed "$bus\[$bit\]" }
        }
    }
    return "\[get_ports {[join $listed]}\]"
}

# Per-port commands are merged by their options. The driving cell loses the
# library that write_sdc names, which is that of one corner, and the SRAM
# derates move from the kit's cells onto their instances, so the file names
# no library.
set order {}
set groups {}
set references {}
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set command [lindex [split $line] 0]
    regsub { -library \S+} $line {} line
    if {[regexp {^(set_(?:input|output)_delay|set_driving_cell|set_load) (.*) \[get_ports \{(.+)\}\]$} $line -> command options port]} {
        set key "$command $options"
        if {![dict exists $groups $key]} { lappend order [list $command $key] }
        dict lappend groups $key $port
        if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference]} {
            if {$reference ni $references} { lappend references $reference }
        }
    } elseif {[regexp {^(set_timing_derate .*) \[get_lib_cells \{[^/\}]+/([^\}]+)\}\]$} $line -> options cell]} {
        if {![dict exists $instances $cell]} { error "no instance of $cell for: $line" }
        set text "$options \[get_cells {[lsort [dict get $instances $cell]]}\]"
        if {[lsearch -exact -index 1 $order $text] < 0} { lappend order [list $command $text] }
    } else {
        lappend order [list $command $line]
    }
}

set labels {
    create_clock clock set_clock_uncertainty clock set_propagated_clock clock
    set_input_delay {port budgets} set_output_delay {port budgets}
    set_driving_cell {port drive and load} set_load {port drive and load}
    set_case_analysis {case analysis} set_timing_derate {on-chip variation}
}
set sections {}
foreach item $order {
    lassign $item command text
    if {[dict exists $groups $text]} {
        set text "$text [port_list [dict get $groups $text]]"
    }
    set label [expr {[dict exists $labels $command] ? [dict get $labels $command] : ""}]
    dict lappend sections $label $text
}

set mode [lindex [split [file tail $::env(OUT_SDC)] .] end-1]
set out [open $::env(OUT_SDC) w]
puts $out "# $design, mode $mode, for the routed netlist of the hand-off (ps, fF)"
foreach label {"" clock {port budgets} {port drive and load} {case analysis} {on-chip variation}} {
    if {![dict exists $sections $label]} continue
    if {$label eq "port budgets" && [llength $references] == 1} {
        set spelled [join [list [join [lrange $corners 0 end-1] ", "] [lindex $corners end]] " and "]
        puts $out "\n# port budgets, from the clock arrival at [lindex $references 0],"
        puts $out "# the register nearest the mean arrival of all registers at $spelled"
    } elseif {$label ne ""} {
        puts $out "\n# $label"
    }
    puts $out [join [dict get $sections $label] \n]
}
close $out

# The file must stand alone.
set file [open $::env(OUT_SDC)]
set text [read $file]
close $file
foreach pattern {{(^|\n)\s*source\s} get_lib_cells generated-by /opt/ {\$::env}} {
    if {[regexp $pattern $text]} { error "$::env(OUT_SDC) matches '$pattern'" }
}
