# Supply grid track share

# Run from the project root: TBN_CHECK_DB=build/flow/placed.odb openroad -no_init -exit scripts/grid_track_share.tcl
# A track counts as taken where a supply shape, widened by its spacing and half a wire, covers it.

source flow/settings.tcl
set database [expr {[info exists ::env(TBN_CHECK_DB)] ? $::env(TBN_CHECK_DB) : "build/flow/placed.odb"}]
if {![file exists $database]} {
    puts "grid_track_share: FAIL no database at $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "grid_track_share: reading $database"

set failed 0
foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$layer eq "NULL" || $grid eq "NULL"} {
        puts "grid_track_share: FAIL $name has no tracks"
        incr failed
        continue
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set half_wire [expr {[$layer getWidth] / 2}]

    # Collect the supply shapes as spans across and along the tracks
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set width [expr {min([$box getDX], [$box getDY])}]
                set keep [expr {[$layer getSpacing $width [expr {max([$box getDX], [$box getDY])}]] + $half_wire}]
                if {$horizontal} {
                    lappend shapes [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}] [$box xMin] [$box xMax]]
                } else {
                    lappend shapes [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}] [$box yMin] [$box yMax]]
                }
            }
        }
    }
    if {![llength $shapes]} {
        puts "grid_track_share: FAIL $name carries no supply shape"
        incr failed
        continue
    }

    # Sum the covered length of every track
    set length [expr {$horizontal ? [$die dx] : [$die dy]}]
    set taken 0
    foreach track $tracks {
        set spans {}
        foreach shape $shapes {
            lassign $shape low high start end
            if {$track > $low && $track < $high} { lappend spans [list $start $end] }
        }
        set reach -1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span start end
            if {$end <= $reach} continue
            incr taken [expr {$end - max($start, $reach)}]
            set reach $end
        }
    }
    set share [expr {double($taken) / ([llength $tracks] * double($length))}]
    set ok [expr {$share <= $tbn_track_share_limit}]
    if {!$ok} { incr failed }
    puts [format "grid_track_share: %s %s: %.1f%% of %d tracks taken by the supply grid (%d shapes), limit %.0f%%" \
        [expr {$ok ? "PASS" : "FAIL"}] $name [expr {100 * $share}] [llength $tracks] [llength $shapes] [expr {100 * $tbn_track_share_limit}]]
}
puts "grid_track_share: [expr {2 - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
