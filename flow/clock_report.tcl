# ============================================================================
# clock_report.tcl  Clock skew, insertion, read order and port arrival
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set corners {slow typical fast}
set stage $::env(CHECK_STAGE)
load_stage $stage $corners

set skew_limit      0.7
set insertion_limit 3.5

# Every register and SRAM clock pin of the symbol domain, with the rising
# edge of sym_clk propagated from the port, after the extracted wires of
# each corner. Insertion is the latest arrival, skew the spread of the
# arrivals at one corner, both with the late derate of the constraints.
extract_corners ${stage}_clock $corners
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    source $::env(CHECK_DAMAGE)
}

set sinks {}
foreach pin [all_registers -clock sym_clk -clock_pins] {
    lappend sinks $pin
}
set sram_pins 0
foreach inst [get_cells -hierarchical -filter "ref_name == $plan(macro_master)"] {
    foreach pin [get_pins -of_objects $inst -filter "name =~ clk*"] {
        if {[lsearch -exact $sinks $pin] < 0} { lappend sinks $pin }
        incr sram_pins
    }
}

# A pin without a rising arrival of the rising port edge (no propagated
# clock, or an odd number of inversions on the way) is not measured, and
# fails the corner by name.
set failures 0
foreach corner $corners {
    set earliest ""
    set latest ""
    set unmeasured {}
    foreach pin $sinks {
        with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
        if {![regexp {\(sym_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            lappend unmeasured [get_full_name $pin]
            continue
        }
        if {$earliest eq "" || $late < [lindex $earliest 0]} { set earliest [list $late [get_full_name $pin]] }
        if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
    }
    set measured [expr {[llength $sinks] - [llength $unmeasured]}]
    if {$latest eq ""} {
        puts "check clock_$corner: FAIL no arrival of sym_clk found at any of [llength $sinks] pins"
        incr failures
        continue
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set insertion [lindex $latest 0]
    set verdict [expr {$skew <= $skew_limit && $insertion <= $insertion_limit && ![llength $unmeasured] ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "check clock_%s: %s skew %.3f ns (limit %.1f), insertion %.3f ns (limit %.1f), %d of %d pins measured (%d SRAM clock pins among them)" \
        $corner $verdict $skew $skew_limit $insertion $insertion_limit $measured [llength $sinks] $sram_pins]
    puts [format "check clock_%s: earliest %.3f ns at %s" $corner {*}$earliest]
    puts [format "check clock_%s: latest   %.3f ns at %s" $corner {*}$latest]
    foreach name [lrange [lsort $unmeasured] 0 19] { puts "check clock_$corner: not measured $name" }
    if {[llength $unmeasured] > 20} { puts "check clock_$corner: not measured, [expr {[llength $unmeasured] - 20}] more" }
}

# ----------------------------------------------------------------------------
# Read registers behind each SRAM
# ----------------------------------------------------------------------------
# dout1 is valid from the falling edge after a read until the next rising
# edge at the macro, where the model drives it unknown. The timing view
# launches dout1 from the falling edge only, so the timer sees half a cycle
# of hold slack on this path. The read register loads on that rising edge,
# so its latest clock arrival must not come after the earliest arrival at
# the macro's clk1, at every corner, with the derates of the constraints.
# As in the timer, the derates do not count on the part of the tree that
# both pins share. The macro's output hold after the rising edge is not in
# its view and is taken as zero, and the register's own hold time, at or
# below zero on these pins, is left out; the limit keeps the hold
# uncertainty of the constraints, 0.05 ns.
set lag_limit -0.05

proc sta_pin {iterm} {
    return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival_pair {corner pin {clock sym_clk}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    set pattern [format {\(%s \^\)[^\n]* [rf] (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $clock]
    if {![regexp $pattern $text -> early late]} { return "" }
    return [list $early $late]
}

# Driver outputs from a clock pin back to the port, nearest first
proc clock_drivers {iterm} {
    set found {}
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} break
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        lappend found $driver
        set iterm ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set iterm $input }
        }
        if {$iterm eq ""} break
    }
    return $found
}

# Late less early arrival at the last driver that two clock pins share
proc common_credit {corner first second} {
    set shared [clock_drivers $first]
    foreach driver [clock_drivers $second] {
        if {[lsearch -exact $shared $driver] >= 0} {
            set pair [arrival_pair $corner [sta_pin $driver]]
            if {$pair eq ""} { return "" }
            return [expr {[lindex $pair 1] - [lindex $pair 0]}]
        }
    }
    return 0.0
}

set lag_failures 0
foreach corner $corners {
    set worst ""
    set checked 0
    foreach macro [sram_instances] {
        set clock_pin [$macro findITerm clk1]
        set macro_pair [arrival_pair $corner [sta_pin $clock_pin]]
        set registers [read_registers $macro]
        if {$macro_pair eq "" || [dict size $registers] != 32} {
            puts [format "check read_clock_%s: FAIL %s has %d read registers or no clk1 arrival" \
                $corner [plain_name $macro] [dict size $registers]]
            incr lag_failures
            continue
        }
        dict for {bit inst} $registers {
            set register_pin [$inst findITerm CLK]
            set pair [arrival_pair $corner [sta_pin $register_pin]]
            set credit [common_credit $corner $clock_pin $register_pin]
            if {$pair eq "" || $credit eq ""} {
                puts "check read_clock_$corner: FAIL no clock arrival at [plain_name $inst]"
                incr lag_failures
                continue
            }
            set lag [expr {[lindex $pair 1] - [lindex $macro_pair 0] - $credit}]
            if {$worst eq "" || $lag > [lindex $worst 0]} { set worst [list $lag [plain_name $inst] $credit] }
            incr checked
        }
    }
    if {$worst eq ""} {
        puts "check read_clock_$corner: FAIL no read register found"
        incr lag_failures
        continue
    }
    set verdict [expr {[lindex $worst 0] <= $lag_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr lag_failures }
    puts [format "check read_clock_%s: %s worst lag %+.3f ns (limit %+.2f, shared-tree credit %.3f ns) of %d read registers behind their clk1, at %s" \
        $corner $verdict [lindex $worst 0] $lag_limit [lindex $worst 2] $checked [lindex $worst 1]]
}
incr failures $lag_failures

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The chip top balances the frame synchronizer to the block's clock arrival
# at each corner, so the registers behind the input ports and ahead of the
# output ports of each clock keep release 2.0's late arrival within 0.1 ns.
# The timer finds them in functional mode, where scan_en and test_mode stand
# at 0. Clock gates are not registers to the timer, so result_ready's output
# gates are left out and the result registers behind them count.
set port_limit_ps 100
set port_table [file join [file dirname [info script]] release_2_0_port_clocks.txt]
set port_groups {
    sym_clk {
        {sample_valid sample_i[*] sample_q[*] result_ready}
        {result_valid result_data[*] detect_strobe}
    }
    apb_pclk {
        {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
        {apb_prdata[*] apb_pready apb_pslverr}
    }
}
set corner_names [dict create]
foreach corner $corners {
    dict set corner_names $corner [string map {sky130_fd_sc_hd__ {} .lib {}} [file tail $corner_lib($corner)]]
}

proc pin_instance {pin} {
    set name [get_full_name $pin]
    return [string range $name 0 [string last / $name]-1]
}

# Synthesis ends a register's name with its cell type ($_DFF_PN0_), which
# changes with its enable or reset alone, so registers match without it.
proc register_key {name} {
    regsub {\$_[A-Z0-9_]+_$} $name {} key
    return $key
}

# Registers of one clock that its input ports reach through logic alone,
# and those that start a path to its output ports, by instance name, each
# with its clock pin and side (input, output or both)
proc port_registers {clock inputs outputs} {
    set clock_pins [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set clock_pins [pin_instance $pin] $pin
    }
    set found [dict create]
    set reached [list \
        input  [get_fanout -from [get_ports $inputs] -endpoints_only -flat -trace_arcs enabled] \
        output [get_fanin -to [get_ports $outputs] -startpoints_only -flat -trace_arcs enabled]]
    foreach {side pins} $reached {
        foreach pin $pins {
            set inst [pin_instance $pin]
            if {![dict exists $clock_pins $inst]} continue
            if {[dict exists $found $inst] && [lindex [dict get $found $inst] 1] ne $side} { set side both }
            dict set found $inst [list [dict get $clock_pins $inst] $side]
        }
    }
    return $found
}

# Reference table, unless this run writes it
set table_output ""
if {[info exists ::env(PORT_CLOCK_TABLE)]} { set table_output $::env(PORT_CLOCK_TABLE) }
set reference [dict create]
set table_corners {}
set table_problem ""
if {$table_output eq ""} {
    if {![file readable $port_table]} {
        set table_problem "no table $port_table"
    } else {
        set channel [open $port_table r]
        set lines [split [read $channel] \n]
        close $channel
        foreach line $lines {
            if {[regexp {^\s*(#|$)} $line]} continue
            if {[regexp {^corners\s+(.+)$} $line -> names]} {
                set table_corners $names
                continue
            }
            if {[regexp {^register\s+(\S+)\s+(input|output|both)\s+(\S+)\s+(.+)$} $line -> clock side name values]
                && [llength $values] == [llength $table_corners]
                && [llength [lsearch -all -not -regexp $values {^-?\d+\.\d{3}$}]] == 0
                && ![dict exists $reference $clock [register_key $name]]} {
                dict set reference $clock [register_key $name] [list $name $values]
                continue
            }
            set table_problem "unread line '$line' in $port_table"
            break
        }
    }
}

set port_failures 0
set measured [dict create]
dict for {clock ports} $port_groups {
    lassign $ports inputs outputs
    set absent [lmap pattern [concat $inputs $outputs] {
        if {[llength [get_ports -quiet $pattern]]} continue
        set pattern
    }]
    set registers [port_registers $clock $inputs $outputs]
    set sides [dict create input 0 output 0 both 0]
    dict for {inst entry} $registers {
        dict incr sides [lindex $entry 1]
        set arrivals {}
        foreach corner $corners {
            set pair [arrival_pair $corner [lindex $entry 0] $clock]
            if {$pair eq ""} {
                lappend arrivals ""
            } else {
                lappend arrivals [format %.3f [lindex $pair 1]]
            }
        }
        dict set measured $clock $inst [list [lindex $entry 1] $arrivals]
    }
    set behind [expr {[dict get $sides input] + [dict get $sides both]}]
    set ahead [expr {[dict get $sides output] + [dict get $sides both]}]
    set verdict [expr {[llength $absent] || !$behind || !$ahead ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} { incr port_failures }
    puts [format "check port_registers_%s: %s %d registers, %d behind its input ports and %d ahead of its output ports%s" \
        $clock $verdict [dict size $registers] $behind $ahead \
        [expr {[llength $absent] ? ", no port matches $absent" : ""}]]
}

# ----------------------------------------------------------------------------
# Port register table, or arrivals against it
# ----------------------------------------------------------------------------
# The table is written from a release's database in place of the check.
if {$table_output ne ""} {
    set database $flow_dir/$stage.odb
    set source $database
    if {[info exists ::env(PORT_CLOCK_SOURCE)] && $::env(PORT_CLOCK_SOURCE) ne ""} { set source $::env(PORT_CLOCK_SOURCE) }
    if {[set at [string first /build/ $source]] >= 0} { set source [string range $source $at+1 end] }
    set release $::env(PORT_CLOCK_RELEASE)
    set hash [lindex [exec sha256sum $database] 0]

    set rows {}
    dict for {clock registers} $measured {
        foreach inst [lsort -dictionary [dict keys $registers]] {
            lassign [dict get $registers $inst] side arrivals
            if {"" in $arrivals} {
                puts "check port_clock_table: FAIL no clock arrival at $inst"
                incr port_failures
            }
            lappend rows [format "register %-8s %-6s %-46s %s" $clock $side $inst \
                [join [lmap value $arrivals {format %7s $value}]]]
        }
        foreach corner $corners {
            set column [lsearch -exact $corners $corner]
            set values [lsort -real [lmap entry [dict values $registers] {
                set value [lindex $entry 1 $column]
                if {$value eq ""} continue
                set value
            }]]
            if {[llength $values]} {
                puts [format "port_clock_table: %s at %s from %.3f to %.3f ns over %d registers" \
                    $clock [dict get $corner_names $corner] [lindex $values 0] [lindex $values end] [llength $values]]
            }
        }
    }

    set table [open $table_output w]
    puts $table "# [string repeat = 76]"
    puts $table "# [file tail $table_output]  Drop-in clock arrival at the port registers"
    puts $table "# [string repeat = 76]"
    puts $table "# Generated by flow/clock_report.tcl from the $stage database of"
    puts $table "# $release ($source), whose SHA-256 is"
    puts $table "# $hash."
    puts $table "# Regenerate with: make port-clock-table RELEASE_ODB=<that database>"
    puts $table "#"
    puts $table "# Late arrival in ns of the rising clock edge at each register's clock pin,"
    puts $table "# from the clock port over the extracted wires of each corner, with the"
    puts $table "# derates of the functional constraints. A register stands behind its"
    puts $table "# clock's input ports, ahead of its output ports or both."
    puts $table "#   corners   columns of the arrivals"
    puts $table "#   register  clock side name arrivals"
    puts $table ""
    puts $table [format "%-8s %s" corners [join [lmap corner $corners {dict get $corner_names $corner}]]]
    puts $table [join $rows \n]
    close $table
    puts "port_clock_table: [llength $rows] registers of $release written to $table_output"
} elseif {$table_problem ne ""} {
    puts "check port_clock: FAIL $table_problem"
    incr port_failures
} else {
    # Registers in the table and in the layout
    dict for {clock registers} $measured {
        set expected [expr {[dict exists $reference $clock] ? [dict get $reference $clock] : {}}]
        set present [dict create]
        dict for {inst entry} $registers { dict set present [register_key $inst] $inst }
        set missing [lmap key [dict keys $expected] {
            if {[dict exists $present $key]} continue
            lindex [dict get $expected $key] 0
        }]
        set added [lmap key [dict keys $present] {
            if {[dict exists $expected $key]} continue
            dict get $present $key
        }]
        set verdict [expr {[llength $missing] || [llength $added] ? "FAIL" : "PASS"}]
        if {$verdict eq "FAIL"} { incr port_failures }
        puts [format "check port_table_%s: %s %d registers in the table, %d in the layout, %d missing from the layout, %d not in the table" \
            $clock $verdict [dict size $expected] [dict size $registers] [llength $missing] [llength $added]]
        foreach name [lrange [lsort $missing] 0 9] { puts "check port_table_$clock: missing from the layout $name" }
        foreach name [lrange [lsort $added] 0 9] { puts "check port_table_$clock: not in the table $name" }
    }

    # Late arrival of each register against the table
    foreach corner $corners {
        set corner_name [dict get $corner_names $corner]
        set column [lsearch -exact $table_corners $corner_name]
        set index [lsearch -exact $corners $corner]
        dict for {clock registers} $measured {
            if {$column < 0} {
                puts "check port_clock_$corner: FAIL the table has no column for $corner_name"
                incr port_failures
                continue
            }
            set expected [expr {[dict exists $reference $clock] ? [dict get $reference $clock] : {}}]
            set worst ""
            set compared 0
            set unmeasured {}
            dict for {inst entry} $registers {
                set key [register_key $inst]
                if {![dict exists $expected $key]} continue
                set late [lindex $entry 1 $index]
                if {$late eq ""} {
                    lappend unmeasured $inst
                    continue
                }
                set table_late [lindex [dict get $expected $key] 1 $column]
                set difference [expr {round($late * 1000) - round($table_late * 1000)}]
                if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} { set worst [list $difference $inst] }
                incr compared
            }
            if {$worst eq ""} {
                puts "check port_clock_$corner: FAIL no $clock register of the table measured"
                incr port_failures
                continue
            }
            set verdict [expr {abs([lindex $worst 0]) <= $port_limit_ps && ![llength $unmeasured] ? "PASS" : "FAIL"}]
            if {$verdict eq "FAIL"} { incr port_failures }
            puts [format "check port_clock_%s: %s worst difference %+.3f ns (limit %.1f) at %s, %d registers of %s%s" \
                $corner $verdict [expr {[lindex $worst 0] / 1000.0}] [expr {$port_limit_ps / 1000.0}] \
                [lindex $worst 1] $compared $clock \
                [expr {[llength $unmeasured] ? ", no clock arrival at [lsort $unmeasured]" : ""}]]
        }
    }
}
incr failures $port_failures

if {$failures} {
    puts "check clock: FAIL, $failures items"
    exit 1
}
puts "check clock: PASS at every corner"
