# Cell count by unit
# Usage: openroad -no_init -exit scripts/cell_count.tcl, with TBN_DB naming the database.

set database [expr {[info exists ::env(TBN_DB)] ? $::env(TBN_DB) : "build/flow/synth.odb"}]
if {![file exists $database]} {
    puts "cell_count: FAIL $database is missing"
    exit 1
}
read_db $database

# Count standard cells under each top-level instance
set counts [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set unit [lindex [split [$inst getName] /] 0]
    if {![string match u_* $unit]} {
        set unit (top)
    }
    dict incr counts $unit
    incr total
}

# Print the largest units first
foreach pair [lsort -integer -decreasing -index 1 [lmap {unit count} $counts {list $unit $count}]] {
    puts [format "cell_count: %-20s %7d" {*}$pair]
}
puts [format "cell_count: %-20s %7d" total $total]
