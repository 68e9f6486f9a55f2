# Tap cells

source flow/common.tcl
tbn_open scan_swap 0
set block [ord::get_db_block]

# Cut the rows under hard placement blockages, so that no tap lands there
set cut 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set zone [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [$zone yMin] || [$box yMin] >= [$zone yMax] || [$box xMax] <= [$zone xMin] || [$box xMin] >= [$zone xMax]} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] x y
        set west [expr {([$zone xMin] - $x) / $step}]
        set east_start [expr {$x + (([$zone xMax] - $x + $step - 1) / $step) * $step}]
        set east [expr {([$box xMax] - $east_start) / $step}]
        odb::dbRow_destroy $row
        if {$west > 0} { odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $step }
        if {$east > 0} { odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east $step }
        incr cut
    }
}
puts "tbn: $cut rows cut under hard blockages"

# Cut rows around the macros and place taps, the platform's cell serving as end cap too
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $tbn_halo -halo_width_y $tbn_halo

# Give a tap to every row that the tap placer left bare, at its west end
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    set tap [$inst getBBox]
    dict lappend taps [$tap yMin] [list [$tap xMin] [$tap xMax]]
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    foreach span [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
        if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
            set covered 1
            break
        }
    }
    if {$covered} continue
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_master] "TAP_EXTRA_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
}
puts "tbn: $added taps added in rows that had none"
tbn_save tapcell
