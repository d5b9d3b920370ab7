# Port timing of a hardened level at one corner, from its routed layout or from its Liberty view

set design $::env(DESIGN)
set corner $::env(CORNER)
set side $::env(SIDE)
set out $::env(OUT)
set stem ${side}_[string tolower $corner]
file mkdir $out

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

foreach file [concat $::env(NETLISTS) $::env(SDC)] {
    if {![file readable $file]} { fail "$file is missing" }
}

# libraries of the corner, SRAMs typical only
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

if {$side eq "layout"} {
    # the routed netlists and parasitics, a block's under each of its instances
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design $design
    foreach spef $::env(SPEFS) {
        if {[regexp {^(\S+)=(\S+)$} $spef -> cell file]} {
            if {![file readable $file]} { fail "$file is missing" }
            foreach instance [get_cells -filter "ref_name == $cell" *] {
                read_spef -path [get_full_name $instance] $file
            }
        } else {
            if {![file readable $spef]} { fail "$spef is missing" }
            read_spef $spef
        }
    }
} else {
    # The view stands alone in a wrapper with the design's own ports, taken
    # from the head of its netlist.
    if {![file readable $::env(LIB)]} { fail "$::env(LIB) is missing" }
    read_liberty $::env(LIB)
    set ports ""
    foreach netlist $::env(NETLISTS) {
        set text [read [set file [open $netlist]]]
        close $file
        set start [string first "module $design " $text]
        if {$start < 0} { set start [string first "module $design\(" $text] }
        if {$start >= 0 && [regexp -start $start {\(([^;]*)\);} $text -> ports]} break
    }
    if {$ports eq ""} { fail "no module $design in $::env(NETLISTS)" }
    set head {}
    foreach line [lrange [split [string range $text [string first ";" $text $start]+1 end] \n] 1 end] {
        if {[regexp {^\s*(input|output|inout)\s} $line]} {
            lappend head $line
        } elseif {[string trim $line] ne ""} {
            break
        }
    }
    set names [lmap port [split $ports ,] { string trim $port }]
    set wrapper [open $out/$stem.v w]
    puts $wrapper "module ${design}_view ([join $names {, }]);\n[join $head \n]"
    puts $wrapper "  $design u_view ([join [lmap port $names { format .%s(%s) $port $port }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $out/$stem.v
    link_design ${design}_view
}

# The views are written from the constraints without the port drivers, and
# both sides are timed that way. Every port then gets a zero delay against
# an ideal clock edge at the clock pin and no uncertainty, so that a slack
# reads as a constraint or an arc.
set text [read [set file [open $::env(SDC)]]]
close $file
set sdc [open $out/$stem.sdc w]
puts $sdc [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $sdc
read_sdc $out/$stem.sdc
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# slack of every port
set table [open $out/$stem.txt w]
puts $table "period [get_property [get_clocks clk] period]"
foreach port [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]] {
    set pin [get_ports $port]
    set slacks [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set slack [get_property $pin $property]
        expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : "inf"}
    }]
    puts $table "$port [get_property $pin direction] $slacks"
}
close $table
puts "$side $corner: port slacks in $out/$stem.txt"
