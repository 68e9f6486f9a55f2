# Scan flop swap

source flow/common.tcl
tbn_open floorplan 0
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "tbn: scan_en drives no net" }

# Replace every DFFHQN flop with the SDFH flop of the same drive and flavor, keeping its name
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} continue
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "tbn: $swapped flops swapped for scan flops"

set left 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "tbn: $left DFFHQN flops left" }
tbn_save scan_swap
