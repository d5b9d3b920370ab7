# Scan flop swap: every DFFHQN becomes the SDFH of the same drive, with SE
# on scan_en. SI stays open until the chains are stitched by location.

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} [$master getName] -> drive suffix]} continue
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$plain} { error "$plain flip-flops have no scan twin" }
puts "scan swap: $swapped flip-flops"
global_connect

save_stage 3_swap
