# Clock, hold and repair power of one routed level at TT, on the sign-off workload's activity

set design $::env(DESIGN)
set out $::env(OUT)
set voltage [expr {[info exists ::env(VOLTAGE)] ? $::env(VOLTAGE) : 0.7}]
file mkdir $out

set passed 0
set failed 0
proc judge {ok text} {
    if {$ok} {
        incr ::passed
        puts "PASS  $text"
    } else {
        incr ::failed
        puts "FAIL  $text"
    }
}

proc finish {} {
    puts "clock power $::design: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0}]
}

proc mw {watts} { format %.3f [expr {$watts * 1e3}] }

# inputs
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
foreach file [concat $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(ACTIVITY) $block_libs] {
    if {![file readable $file]} {
        judge 0 "$file is missing"
    }
}
if {$failed} finish

# Activity as data
#
# Every line must be an entry, a comment or blank. The file ends with a loop
# that applies the entries in its own run, which is skipped here as a whole
# block, because we apply the entries ourselves below.
set activity [dict create]
set unparsed {}
set skipped 0
set depth 0
set number 0
set handle [open $::env(ACTIVITY)]
while {[gets $handle line] >= 0} {
    incr number
    if {$depth > 0 || ($skipped == 0 && [string match "foreach *" $line])} {
        if {$depth == 0} {
            set skipped $number
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> quoted density duty]
        || ![string is double -strict $density] || ![string is double -strict $duty]
        || $density < 0 || $duty < 0 || $duty > 1} {
        lappend unparsed "$number: [string range $line 0 80]"
        continue
    }
    dict set activity [subst -nocommands -novariables $quoted] [list $density $duty]
}
close $handle
judge [expr {![llength $unparsed] && $depth == 0}] \
    "activity: [dict size $activity] entries, every line read[expr {$skipped ? ", applier block from line $skipped skipped" : ""}]"
foreach line [lrange $unparsed 0 9] {
    puts "      unparsed line $line"
}
if {$failed} finish

# Libraries at TT: cells, SRAMs, and the blocks placed in this level
suppress_msg 1212 198
set kit $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                       OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                       SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $kit/asap7sc7p5t_$group
    }
}
set macro_cells {}
set block_cells {}
foreach file [concat [lmap name {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} { string cat $kit/$name.lib }] $block_libs] {
    set known [lmap library [get_libs *] { get_name $library }]
    read_liberty $file
    set library [lindex [lmap library [get_libs *] { expr {[get_name $library] in $known ? [continue] : $library} }] 0]
    foreach cell [get_lib_cells [get_name $library]/*] {
        lappend macro_cells [get_name $cell]
        if {$file in $block_libs} {
            lappend block_cells [get_name $cell]
        }
    }
}

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set scene [sta::cmd_scene]

# Apply per pin and port
#
# Names in the file are flat, with "." for the hierarchy divider and without
# escapes. Clock ports cannot be annotated; their nets take the clock's own
# density, which is compared with the file below.
proc flat_name {object} {
    string map {\\ {} / .} [get_full_name $object]
}

set time_unit [sta::time_ui_sta 1.0]
set annotated [dict create]
set annotated_pins {}
set clock_ports [lsort -unique [concat {*}[lmap clock [get_clocks *] { get_full_name [get_property $clock sources] }]]]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal"} {
        continue
    }
    set name [flat_name $pin]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pin -density [expr {$density * $time_unit}] -duty $duty
        dict set annotated [get_full_name $pin] 1
        lappend annotated_pins $pin
    }
}
foreach port [get_ports *] {
    set name [flat_name $port]
    if {![dict exists $activity $name]} {
        continue
    }
    dict set annotated [get_full_name $port] 1
    lassign [dict get $activity $name] density duty
    if {$name in $clock_ports} {
        set clock_density [expr {2.0 / ([get_property [lindex [get_clocks *] 0] period] * $time_unit)}]
        judge [expr {abs($density - $clock_density) <= 0.01 * $clock_density}] \
            "clock port $name: [format %.5g $density] toggles/s in the file, [format %.5g $clock_density] from the clock"
    } elseif {[get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density [expr {$density * $time_unit}] -duty $duty
    }
}
puts "INFO  [dict size $annotated] pins and ports annotated of [dict size $activity] entries"

# Clock network
#
# Walk from the clock ports through buffers, inverters and clock gates down
# to the clock pins of registers and macros. Any other load on a clock net
# fails, because the split below would then miss it.
set tree {}
set gates {}
set register_sinks {}
set macro_sinks {}
set other_loads {}
set clock_nets {}
set front [lmap name $clock_ports { get_nets -quiet $name }]
judge [expr {[llength $front] > 0 && [llength $front] == [llength $clock_ports]}] "clock ports with a net of their name: [join $clock_ports {, }]"
while {[llength $front]} {
    set next {}
    foreach net $front {
        set net_name [get_full_name $net]
        if {[dict exists $clock_nets $net_name]} {
            continue
        }
        dict set clock_nets $net_name $net
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set ref [get_property $cell ref_name]
            if {$ref in $macro_cells} {
                lappend macro_sinks [get_full_name $pin]
            } elseif {[get_property $pin is_register_clock]} {
                lappend register_sinks [get_full_name $cell]
            } elseif {[get_property $cell is_clock_gate] || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                if {[get_property $cell is_clock_gate]} {
                    lappend gates [get_full_name $cell]
                } else {
                    lappend tree [get_full_name $cell]
                }
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend next {*}[get_nets -quiet -of_objects $output]
                }
            } else {
                lappend other_loads "[get_full_name $pin] ($ref)"
            }
        }
    }
    set front $next
}
set tree [lsort -unique $tree]
set gates [lsort -unique $gates]
set register_sinks [lsort -unique $register_sinks]
set registers [lmap cell [all_registers -cells] { get_full_name $cell }]
set registers [lmap name $registers { expr {[get_property [get_cells $name] ref_name] in $macro_cells ? [continue] : $name} }]
judge [expr {[llength $register_sinks] > 0}] \
    "clock network: [dict size $clock_nets] nets, [llength $tree] buffers and inverters, [llength $gates] clock gates, [llength $register_sinks] register and [llength $macro_sinks] macro clock pins"
judge [expr {[llength $register_sinks] == [llength $registers]}] \
    "every one of the [llength $registers] registers clocked from the network"
judge [expr {![llength $other_loads]}] "no other load on a clock net ([llength $other_loads])"
foreach load [lrange $other_loads 0 9] {
    puts "      $load"
}

# Every pin on a clock net must be annotated, the driving port included.
set unannotated {}
set missing_nets {}
dict for {name net} $clock_nets {
    set objects [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]]
    set before [llength $unannotated]
    foreach object $objects {
        if {![dict exists $annotated [get_full_name $object]]} {
            lappend unannotated [get_full_name $object]
        }
    }
    if {[llength $unannotated] > $before} {
        lappend missing_nets $name
    }
}
judge [expr {![llength $unannotated]}] \
    "activity on every pin of the [dict size $clock_nets] clock nets ([llength $unannotated] pins on [llength $missing_nets] nets without)"
foreach name [lrange $unannotated 0 9] {
    puts "      not annotated: $name"
}
if {$failed} finish

# The density in force on every clock pin must be the file's. The power
# engine gives pins of the ungated network the clock's own density whatever
# is annotated, so this also holds that the two agree.
proc density_of {object} { lindex [get_property $object activity] 0 }
set worst 0.0
set worst_pin ""
dict for {name net} $clock_nets {
    foreach pin [get_pins -of_objects $net] {
        set flat [flat_name $pin]
        set wanted [lindex [dict get $activity $flat] 0]
        set used [density_of $pin]
        set error [expr {abs($used - $wanted) / max($wanted, 1.0)}]
        if {$error > $worst} {
            set worst $error
            set worst_pin "$flat: [format %.5g $used] used, [format %.5g $wanted] in the file"
        }
    }
}
judge [expr {$worst <= 0.01}] "clock pins at the file's density within 1% (worst [format %.2f [expr {$worst * 100}]]%[expr {$worst_pin ne "" ? ", $worst_pin" : ""}])"

# Pins fed only from macro outputs do not take the file's value in this
# session and are left without activity. They are counted and named, since
# they lower the session's total.
set stale {}
foreach pin $annotated_pins {
    if {[lindex [get_property $pin activity] 2] ni {user clock}} {
        lappend stale [get_full_name $pin]
    }
}
puts "INFO  [llength $stale] annotated pins off the clock network left without the file's activity[expr {[llength $stale] ? ", such as [join [lrange $stale 0 2] {, }]" : ""}]"

# Power with the workload's activity
proc power_of {names} {
    set sum {0.0 0.0 0.0 0.0}
    foreach name $names {
        set sum [lmap a $sum b [lrange [sta::instance_power [get_cells $name] $::scene] 0 3] { expr {$a + $b} }]
    }
    return $sum
}
proc total {power} { lindex $power 3 }
proc dynamic_less_switching {power} { expr {[lindex $power 0] + [lindex $power 2]} }

set session [lrange [sta::design_power $scene] 0 3]
set leaves {}
set blocks {}
set macro_members [dict create]
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set ref [get_property $cell ref_name]
    if {$ref in $block_cells} {
        lappend blocks [get_full_name $cell]
        continue
    }
    lappend leaves [get_full_name $cell]
    if {$ref in $macro_cells} {
        dict lappend macro_members $ref [get_full_name $cell]
    }
}
set own {0.0 0.0 0.0 0.0}
set listing [open $out/$design.instances.tsv w]
puts $listing "# generated by scripts/clock_power.tcl, power in W at TT with the workload's activity"
puts $listing "instance\tcell\tinternal\tswitching\tleakage\ttotal"
foreach name $leaves {
    set power [lrange [sta::instance_power [get_cells $name] $scene] 0 3]
    set own [lmap a $own b $power { expr {$a + $b} }]
    puts $listing [join [concat $name [get_property [get_cells $name] ref_name] $power] \t]
}
close $listing
set block_power [power_of $blocks]
set summed [lmap a $own b $block_power { expr {$a + $b} }]
judge [expr {abs([total $summed] - [total $session]) <= 1e-3 * [total $session]}] \
    "instances add up to the session's total: [mw [total $summed]] of [mw [total $session]] mW"

# Clock wires and pin loads
#
# The switching of a clock net is split into its wire part, from the SPEF,
# and the rest, which charges the pins. A net driven by a port has no cell
# in the session's total, so its wire is reported apart.
set wires 0.0
set port_wires 0.0
set net_switching 0.0
set worst_voltage 0.0
set odd_nets {}
dict for {name net} $clock_nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set wire [expr {[sta::Net_capacitance $net $scene max] - [sta::Net_pin_capacitance $net $scene max]}]
    if {[llength $driver] != 1} {
        set port [get_ports -of_objects $net]
        set port_wires [expr {$port_wires + 0.5 * $wire * $voltage ** 2 * [density_of $port]}]
        continue
    }
    set density [density_of $driver]
    set wires [expr {$wires + 0.5 * $wire * $voltage ** 2 * $density}]
    set switching [lindex [sta::instance_power [get_cells -of_objects $driver] $scene] 1]
    set net_switching [expr {$net_switching + $switching}]
    set energy [expr {[sta::Net_capacitance $net $scene max] * $density}]
    if {$energy > 0 && $switching >= 0} {
        set implied [expr {sqrt(2.0 * $switching / $energy)}]
        set worst_voltage [expr {max($worst_voltage, abs($implied - $voltage))}]
    } elseif {$energy > 0} {
        lappend odd_nets "$name: switching [format %.4g $switching] W, [format %.4g $energy] F/s"
    }
}
judge [expr {$worst_voltage <= 0.01 * $voltage && ![llength $odd_nets]}] \
    "session's switching at $voltage V on every clock net (worst [format %.4f $worst_voltage] V off, [llength $odd_nets] nets odd)"
foreach line [lrange $odd_nets 0 9] {
    puts "      $line"
}
set pin_loads [expr {$net_switching - $wires}]

# Hold and repair cells, by the names the flow gives them
set classes {
    hold          {^hold}
    setup_repair  {^(rebuffer|split|clone)}
    limit_repair  {^(load_slew|max_length|wire[0-9]|fanout)}
    port_buffers  {^(input|output)[0-9_]}
    scan_enable   {^scan_en_buffer}
    clock_tree    {^(clkbuf|clkload|clock_[a-z_]*buffer)}
}
set area_of [dict create]
proc area {name} {
    set ref [get_property [get_cells $name] ref_name]
    if {![dict exists $::area_of $ref]} {
        dict set ::area_of $ref [get_property [get_lib_cells -of_objects [get_cells $name]] area]
    }
    dict get $::area_of $ref
}
dict for {class pattern} $classes {
    dict set members $class {}
}
foreach name $leaves {
    dict for {class pattern} $classes {
        if {[regexp $pattern [string trimleft $name \\]]} {
            dict lappend members $class $name
            break
        }
    }
}

set tree_power [power_of $tree]
set gate_power [power_of $gates]
dict for {class names} $members {
    dict set class_power $class [total [power_of $names]]
}
set macro_rows {}
dict for {ref names} $macro_members {
    lappend macro_rows $ref [llength $names] [total [power_of $names]]
}

# Registers' clock pins
#
# Measured by setting every pin and port off the clock network to zero
# density, duty kept, so that only the clock moves. The registers' internal
# power that remains is what the clock costs them.
set register_power [power_of $registers]
set on_clock [dict create]
dict for {name net} $clock_nets {
    dict set on_clock $name 1
}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal"} {
        continue
    }
    # the spare gates' outputs are open, and their net is NULL
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL" && [dict exists $on_clock [get_full_name $net]]} {
        continue
    }
    set duty [expr {[dict exists $activity [flat_name $pin]] ? [lindex [dict get $activity [flat_name $pin]] 1] : 0.5}]
    set_power_activity -pins $pin -density 0 -duty $duty
}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clock_ports} {
        set duty [expr {[dict exists $activity [flat_name $port]] ? [lindex [dict get $activity [flat_name $port]] 1] : 0.5}]
        set_power_activity -input_ports $port -density 0 -duty $duty
    }
}
set register_quiet [power_of $registers]
set register_clock [lindex $register_quiet 0]
judge [expr {$register_clock > 0 && $register_clock <= [lindex $register_power 0]}] \
    "registers' clock-caused internal power [mw $register_clock] mW of [mw [lindex $register_power 0]] mW internal"

# Report
set named_tree [dict get $members clock_tree]
judge [expr {[lsort $named_tree] eq [lsort [lmap name $tree { expr {[regexp [dict get $classes clock_tree] $name] ? $name : [continue]} }]]}] \
    "every clock-tree buffer by name ([llength $named_tree]) found on the clock network"

foreach name $tree {
    if {![regexp [dict get $classes clock_tree] $name]} {
        puts "INFO  on the clock network under another name: $name ([get_property [get_cells $name] ref_name])"
    }
}

set rows [list \
    tree_cells [dynamic_less_switching $tree_power] \
    clock_gates [dynamic_less_switching $gate_power] \
    register_clock_pins $register_clock \
    clock_wires $wires \
    clock_pin_loads $pin_loads]
set clock_total 0.0
foreach {row value} $rows {
    set clock_total [expr {$clock_total + $value}]
}
set base [expr {[llength $blocks] ? [total $own] : [total $session]}]

set report [open $out/$design.tsv w]
puts $report "# generated by scripts/clock_power.tcl from $::env(NETLIST), $::env(SPEF) and $::env(ACTIVITY)"
puts $report "key\tvalue"
puts $report "session_total_w\t[total $session]"
puts $report "own_total_w\t[total $own]"
puts $report "blocks\t[llength $blocks]"
puts $report "block_view_w\t[total $block_power]"
puts $report "voltage_v\t$voltage"
foreach {ref number power} $macro_rows {
    puts $report "macro:${ref}_n\t$number"
    puts $report "macro:${ref}_w\t$power"
}
puts $report "stale_pins_n\t[llength $stale]"
foreach {row value} $rows {
    puts $report "${row}_w\t$value"
}
puts $report "clock_total_w\t$clock_total"
puts $report "clock_share\t[expr {$clock_total / $base}]"
puts $report "port_wires_w\t$port_wires"
puts $report "register_internal_w\t[lindex $register_power 0]"
puts $report "register_total_w\t[total $register_power]"
puts $report "tree_cells_n\t[llength $tree]"
puts $report "tree_cells_area_um2\t[tcl::mathop::+ 0.0 {*}[lmap name $tree { area $name }]]"
puts $report "clock_gates_n\t[llength $gates]"
puts $report "clock_gates_area_um2\t[tcl::mathop::+ 0.0 {*}[lmap name $gates { area $name }]]"
puts $report "registers_n\t[llength $registers]"
puts $report "clock_nets_n\t[dict size $clock_nets]"
dict for {class names} $members {
    puts $report "${class}_n\t[llength $names]"
    puts $report "${class}_w\t[dict get $class_power $class]"
    puts $report "${class}_area_um2\t[tcl::mathop::+ 0.0 {*}[lmap name $names { area $name }]]"
}
close $report

puts "INFO  session total [mw [total $session]] mW, own cells [mw [total $own]] mW, [llength $blocks] blocks [mw [total $block_power]] mW"
foreach {row value} $rows {
    puts [format "INFO  %-20s %8s mW" $row [mw $value]]
}
puts [format "INFO  %-20s %8s mW, %.1f%% of %s mW" clock_total [mw $clock_total] [expr {100.0 * $clock_total / $base}] [mw $base]]
finish
