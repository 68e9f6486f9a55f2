# SLVT share of the placed cells
# Usage: openroad -no_init -exit scripts/slvt_share.tcl, with TBN_DB naming the database and
# TBN_SLVT_LIMIT the largest share in percent (35 by default).

set database [expr {[info exists ::env(TBN_DB)] ? $::env(TBN_DB) : "build/flow/placed.odb"}]
set limit [expr {[info exists ::env(TBN_SLVT_LIMIT)] ? $::env(TBN_SLVT_LIMIT) : 35.0}]
if {![file exists $database]} {
    puts "slvt_share: FAIL $database is missing"
    exit 1
}
puts "slvt_share: reading $database"
read_db $database

# Count logic cells by threshold flavour, leaving out taps, fill and decap
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr total
    if {[string match *_SL $name]} {
        incr slvt
    }
}
if {$total == 0} {
    puts "slvt_share: FAIL no cells in $database"
    exit 1
}

# Judge the share
set share [expr {100.0 * $slvt / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "slvt_share: %s %d of %d cells SLVT, %.1f%%, limit %.1f%%" $verdict $slvt $total $share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
