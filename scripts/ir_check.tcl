# Static IR drop of the final layout

# Run from the project root: openroad -no_init -threads 4 -exit scripts/ir_check.tcl

source flow/common.tcl
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set database [setting TBN_CHECK_DB $tbn_build/final/tbn_final.odb]
set netlist [setting TBN_IR_NETLIST $tbn_build/final/tbn_final.v]
set limits_file [setting TBN_IR_LIMITS signoff/tbn.limits.toml]
set folder [setting TBN_IR_DIR $tbn_build/ir_check]
set step [setting TBN_IR_STEP solve]
set threads [setting TBN_IR_THREADS 4]
set supply 0.7

proc fail {message} {
    puts "ir_check: FAIL $message"
    exit 1
}
proc newer {target args} {
    if {![file exists $target]} { return 0 }
    foreach source $args {
        if {[file mtime $source] > [file mtime $target]} { return 0 }
    }
    return 1
}

# Cell power from the workload's activity. This step runs in a session of its own, because
# the solver takes the timer's power for an instance whenever Liberty is loaded, whatever
# psm::set_inst_power gave it.
if {$step eq "power"} {
    foreach file [tbn_libraries TT] { read_liberty $file }
    read_db $database
    set ::tbn_test_free 0
    read_sdc constraints/tbn_func.sdc

    # Extract the routed wires with the platform's rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $tbn_platform/rcx_patterns.rules
    write_spef $folder/typical.spef
    read_spef $folder/typical.spef

    # Read the toggles of the netlist's nets from the dump. read_saif stops at the first
    # flat name with a slash in it, so the file is read here and every net's pins are set.
    set stream [open $folder/workload.saif]
    set toggles {}
    set duration 0
    set scale 0
    set level none
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*([a-z]+)\)$} $line -> tick unit]} {
            set scale [expr {$tick * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
        } elseif {[regexp {^\(DURATION\s+([0-9.]+)\)$} $line -> duration]} {
        } elseif {$level eq "none" && $line eq "(INSTANCE dut"} {
            set level dut
        } elseif {$level eq "dut" && $line eq "(NET"} {
            set level nets
        } elseif {$level eq "nets" && $line eq ")"} {
            break
        } elseif {$level eq "nets"} {
            if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$} $line -> name low high count]} {
                fail "unparsed line in $folder/workload.saif: $line"
            }
            dict set toggles [string map {\\ {}} $name] [list $count $high]
        }
    }
    close $stream
    if {![dict size $toggles] || $duration <= 0 || $scale <= 0} { fail "no nets of tbn_tb/dut in $folder/workload.saif" }
    set span [expr {$duration * $scale}]
    puts [format "ir_check: %d nets toggled over %.1f ns" [dict size $toggles] $span]
    set_cmd_units -time ns
    foreach net [get_nets *] {
        set key [string map {\\ {}} [get_full_name $net]]
        if {![dict exists $toggles $key]} continue
        lassign [dict get $toggles $key] count high
        set pins [get_pins -quiet -of_objects $net]
        if {![llength $pins]} continue
        set_power_activity -pins $pins -density [expr {$count / $span}] -duty [expr {$high * $scale / $span}]
    }

    # Require the workload's activity on 95% of the pins
    set pins 0
    set annotated 0
    foreach inst [sta::network_leaf_instances] {
        if {[$inst liberty_cell] eq "NULL"} continue
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            incr pins
            if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
        }
    }
    set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
    puts [format "ir_check: workload activity on %d of %d pins (%.1f%%)" $annotated $pins $share]
    if {$share < 95.0} { fail [format "the workload annotates only %.1f%% of the pins" $share] }
    report_power

    # Write the power of every instance
    set stream [open $folder/power.tsv.new w]
    puts $stream "# instance power in W, typical corner, workload activity, $database"
    set total 0.0
    foreach inst [sta::network_leaf_instances] {
        set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
        puts $stream "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t$watts"
        set total [expr {$total + $watts}]
    }
    close $stream
    file rename -force $folder/power.tsv.new $folder/power.tsv
    puts [format "ir_check: %.2f mW of Liberty power written to %s" [expr {1e3 * $total}] $folder/power.tsv]
    exit 0
}

# Inputs
foreach {what path} [list database $database netlist $netlist "limits file" $limits_file bench tb/tbn_tb.sv \
        "extraction rules" $tbn_platform/rcx_patterns.rules] {
    if {![file exists $path]} { fail "no $what at $path" }
}
file mkdir $folder
puts "ir_check: $database, $netlist, work folder $folder"

# Read the full-rate macro figures and the limit from the specification's limits
set macro_watts {}
set limit_pct ""
set section ""
set stream [open $limits_file]
while {[gets $stream line] >= 0} {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^\[+([^\]]+)\]+$} $line -> section]} continue
    if {![regexp {^([A-Za-z0-9_]+)\s*=\s*([0-9.eE+-]+)$} $line -> key value]} continue
    if {$section eq "power.macro_mw"} { dict set macro_watts $key [expr {1e-3 * $value}] }
    if {$section eq "limits" && $key eq "ir_drop_pct"} { set limit_pct $value }
}
close $stream
if {$limit_pct eq ""} { fail "no ir_drop_pct under \[limits\] in $limits_file" }
set limit [expr {$limit_pct / 100.0 * $supply}]

# Read the layout without Liberty, so that every instance draws exactly what it is given
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]

# Sort the masters for the simulation: kit cells, clock gates, macros and cells without pins
set kit_cells {}
set gates {}
set macros {}
set empty {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict set macros $name 1
    } elseif {[string match ICG* $name]} {
        dict set gates $name 1
    } elseif {![llength [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]]} {
        dict set empty $name 1
    } else {
        dict set kit_cells $name 1
    }
}
foreach macro [dict keys $macros] {
    if {![dict exists $macro_watts $macro]} { fail "$limits_file gives no full-rate power for $macro under \[power.macro_mw\]" }
    if {![file exists tb/macros/$macro.sv]} { fail "no simulation model tb/macros/$macro.sv" }
}
puts "ir_check: [dict size $kit_cells] kit cell types, [dict size $gates] clock gates, [dict size $macros] macro types, [dict size $empty] without signal pins"

# Every routing and cut layer up to M7 needs a resistance, or the solve would short it
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getResistance] <= 0} { fail "$name has no resistance in $database" }
}

# The supply enters only at the M6 strap ends on the west and east edges
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "no $name net in $database" }
    set ends {west 0 east 0}
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                set where [format "(%.3f %.3f) to (%.3f %.3f) um" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($units)} }]]
                if {$layer eq "NULL" || [$layer getName] ne "M6"} { fail "$name has a pin off M6 at $where" }
                if {[$box xMin] == [$die xMin]} {
                    dict incr ends west
                } elseif {[$box xMax] == [$die xMax]} {
                    dict incr ends east
                } else {
                    fail "$name has a pin away from the west and east edges at $where"
                }
            }
        }
    }
    if {![dict get $ends west] || ![dict get $ends east]} {
        fail "$name has [dict get $ends west] pins on the west edge and [dict get $ends east] on the east edge"
    }
    puts "ir_check: $name is fed at [dict get $ends west] west and [dict get $ends east] east M6 strap ends"
}

# Simulate the workload on the netlist, with the models that the scan check uses
set sim $folder/sim
file mkdir $sim
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavor {LVT SLVT} {
        set found [glob -nocomplain $tbn_platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib*]
        if {![llength $found]} { fail "no TT Liberty for $group $flavor in $tbn_platform/lib/NLDM" }
        lappend libraries [lindex $found 0]
    }
}
set macro_models [lmap macro [dict keys $macros] { string cat tb/macros/$macro.sv }]
set binary $sim/obj/ir_bench
if {![newer $binary $netlist tb/tbn_tb.sv {*}$macro_models]} {
    # Write behavioural models of the kit cells from Liberty
    puts "ir_check: writing models of [dict size $kit_cells] cell types"
    set stream [open $sim/models.ys w]
    foreach file $libraries { puts $stream "read_liberty -ignore_miss_func $file" }
    puts $stream "select [dict keys $kit_cells]"
    puts $stream "write_verilog -noattr -selected $sim/cells.v"
    close $stream
    if {[catch {exec timeout 600 yosys -q -s $sim/models.ys > $sim/yosys.log 2>@1}]} { fail "yosys stopped, see $sim/yosys.log" }
    set stream [open $sim/cells.v]
    set text [read $stream]
    close $stream
    foreach cell [dict keys $kit_cells] {
        if {![regexp "\nmodule $cell\\(" $text]} { fail "no Liberty model of $cell" }
    }

    # Cells without pins get empty modules. The kit has no model of its clock gates, so each
    # one gets a latch that is open while CLK is low.
    set stream [open $sim/extra.v w]
    foreach cell [dict keys $empty] { puts $stream "module $cell;\nendmodule" }
    foreach cell [dict keys $gates] {
        puts $stream "module $cell (input CLK, input ENA, input SE, output GCLK);"
        puts $stream "    reg enable;\n    always @(CLK or ENA or SE)\n        if (!CLK) enable = ENA | SE;"
        puts $stream "    assign GCLK = CLK & enable;\nendmodule"
    }
    close $stream

    # Dump the toggles of the whole run, as the sign-off's power check counts them. Only the
    # bench and the netlist's nets are traced, and not the insides of the models.
    set stream [open $sim/dump.sv w]
    puts $stream "module ir_dump;\n    initial begin\n        \$dumpfile(\"[file normalize $folder/workload.saif]\");"
    puts $stream "        \$dumpvars;\n    end\nendmodule\nbind tbn_tb ir_dump ir_dump ();"
    close $stream
    set stream [open $sim/quiet.vlt w]
    puts $stream "`verilator_config"
    foreach file [list $sim/cells.v $sim/extra.v {*}$macro_models] {
        puts $stream "tracing_off -file \"*/[file tail $file]\""
    }
    close $stream

    # Build the bench on the netlist
    puts "ir_check: building the workload bench on $netlist"
    set flags {--cc --main --exe --timing --timescale 1ns/1ps --trace-saif -Wno-fatal -Wno-lint -Wno-style
        -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique
        --output-split 20000 --output-split-cfuncs 2000 --output-split-ctrace 2000}
    if {[catch {exec timeout 3600 verilator {*}$flags --verilate-jobs $threads --Mdir $sim/obj --prefix Vir \
            --top-module tbn_tb -o ir_bench -Itb $sim/quiet.vlt $sim/cells.v $sim/extra.v {*}$macro_models \
            $netlist tb/tbn_tb.sv $sim/dump.sv > $sim/verilator.log 2>@1}]} {
        fail "Verilator stopped, see $sim/verilator.log"
    }
    if {[catch {exec timeout 5400 make -s -C $sim/obj -f Vir.mk -j $threads OPT_FAST=-O1 OPT_SLOW=-O1 \
            OPT_GLOBAL=-O1 OBJCACHE= > $sim/compile.log 2>@1}] || ![file exists $binary]} {
        fail "the bench did not compile, see $sim/compile.log"
    }
}

# Run the workload
set saif $folder/workload.saif
if {![newer $saif $binary]} {
    puts "ir_check: running +test=workload on the netlist"
    file delete $saif
    catch {exec timeout 1800 $binary +test=workload +period_ns=1.25 > $sim/workload.log 2>@1}
    set stream [open $sim/workload.log]
    set lines [lsearch -all -inline -not -glob [split [string trim [read $stream]] \n] {- *}]
    close $stream
    if {[lindex $lines end] ne "BENCH PASS" || [lsearch -glob $lines {*BENCH FAIL*}] >= 0} {
        file delete $saif
        fail "the workload did not pass on the netlist, see $sim/workload.log"
    }
    if {![file exists $saif]} { fail "the workload wrote no $saif" }
    puts "ir_check: [lsearch -inline -glob $lines {*primitives over*}]"
}

# Cell power in a session with Liberty
set powers $folder/power.tsv
if {![newer $powers $saif $database]} {
    puts "ir_check: cell power from the workload, log in $folder/power.log"
    file delete $powers
    set ::env(TBN_IR_STEP) power
    set ::env(TBN_CHECK_DB) $database
    set ::env(TBN_IR_DIR) $folder
    set stopped [catch {exec timeout 3600 openroad -no_init -threads $threads -exit [info script] > $folder/power.log 2>@1}]
    set ::env(TBN_IR_STEP) solve
} else {
    set stopped 0
    puts "ir_check: cell power of this database and workload already in $powers"
}
if {[file exists $folder/power.log]} {
    set stream [open $folder/power.log]
    foreach line [split [read $stream] \n] {
        if {[string match "ir_check: *" $line]} { puts $line }
    }
    close $stream
}
if {$stopped} { fail "the power step stopped, see $folder/power.log" }
if {![file exists $powers]} { fail "no cell powers in $powers" }

# Give each cell its power and each macro its full-rate figure alone, in place of its Liberty power
set watts {}
set stream [open $powers]
while {[gets $stream line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] name master value
    dict set watts $name $value
}
close $stream
set cell_total 0.0
set macro_total 0.0
set liberty_macros 0.0
set missing {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $macros $master]} {
        set value [dict get $macro_watts $master]
        set macro_total [expr {$macro_total + $value}]
        if {[dict exists $watts $name]} { set liberty_macros [expr {$liberty_macros + [dict get $watts $name]}] }
    } elseif {[dict exists $watts $name]} {
        set value [dict get $watts $name]
        set cell_total [expr {$cell_total + $value}]
    } elseif {[dict exists $empty $master]} {
        continue
    } else {
        lappend missing $name
        continue
    }
    psm::set_inst_power $inst [sta::cmd_scene] $value
}
if {[llength $missing]} { fail "[llength $missing] instances have no power in $powers, first [lindex $missing 0]" }
puts [format "ir_check: cells %.2f mW, macros %.2f mW at full rate (%.2f mW in their Liberty, left out), %.2f mW in all" \
    [expr {1e3 * $cell_total}] [expr {1e3 * $macro_total}] [expr {1e3 * $liberty_macros}] [expr {1e3 * ($cell_total + $macro_total)}]]

# Worst drop on a rail from its voltage file, as {volts where nodes}
proc worst_drop {file nominal} {
    set stream [open $file]
    gets $stream header
    set columns [split $header ,]
    set voltage [lsearch -regexp $columns {(?i)^\s*voltage\s*$}]
    set x [lsearch -regexp $columns {(?i)^\s*x location\s*$}]
    set y [lsearch -regexp $columns {(?i)^\s*y location\s*$}]
    if {$voltage < 0 || $x < 0 || $y < 0} {
        close $stream
        return [list 0.0 "" 0]
    }
    set worst -1.0
    set where ""
    set rows 0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set value [string trim [lindex $fields $voltage]]
        if {![string is double -strict $value]} {
            close $stream
            return [list 0.0 "unparsed line $line" 0]
        }
        set drop [expr {abs($value - $nominal)}]
        incr rows
        if {$drop > $worst} {
            set worst $drop
            set where "[lindex $fields 0] ([string trim [lindex $fields $x]], [string trim [lindex $fields $y]])"
        }
    }
    close $stream
    return [list $worst $where $rows]
}

# Solve each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set failed 0
foreach name {VDD VSS} nominal [list $supply 0.0] {
    set file $folder/$name.voltage.csv
    file delete $file
    puts "ir_check: solving $name"
    if {[catch {analyze_power_grid -net $name -voltage_file $file} message]} {
        puts "ir_check: FAIL $name: the solve stopped: $message"
        incr failed
        continue
    }
    lassign [worst_drop $file $nominal] worst where rows
    if {!$rows} {
        puts "ir_check: FAIL $name: no voltages read from $file $where"
        incr failed
        continue
    }
    set ok [expr {$worst <= $limit}]
    if {!$ok} { incr failed }
    puts [format "ir_check: %s %s: worst drop %.1f mV (%.2f%% of %.2f V) at %s, limit %.1f mV (%s%%), %d nodes" \
        [expr {$ok ? "PASS" : "FAIL"}] $name [expr {1e3 * $worst}] [expr {100 * $worst / $supply}] $supply $where \
        [expr {1e3 * $limit}] $limit_pct $rows]
}
puts "ir_check: [expr {2 - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
