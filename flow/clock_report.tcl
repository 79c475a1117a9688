# ============================================================================
# clock_report.tcl  Skew and insertion delay of the symbol clock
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

set failures 0
foreach corner $corners {
    set earliest ""
    set latest ""
    foreach pin $sinks {
        with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
        if {![regexp {\(sym_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} continue
        if {$earliest eq "" || $late < [lindex $earliest 0]} { set earliest [list $late [get_full_name $pin]] }
        if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
    }
    if {$latest eq ""} {
        puts "check clock_$corner: FAIL no arrival of sym_clk found"
        incr failures
        continue
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set insertion [lindex $latest 0]
    set verdict [expr {$skew <= $skew_limit && $insertion <= $insertion_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "check clock_%s: %s skew %.3f ns (limit %.1f), insertion %.3f ns (limit %.1f), %d pins, %d of them SRAM" \
        $corner $verdict $skew $skew_limit $insertion $insertion_limit [llength $sinks] $sram_pins]
    puts [format "check clock_%s: earliest %.3f ns at %s" $corner {*}$earliest]
    puts [format "check clock_%s: latest   %.3f ns at %s" $corner {*}$latest]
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

proc arrival_pair {corner pin} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(sym_clk \^\)[^\n]* [rf] (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} { return "" }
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

if {$failures} {
    puts "check clock: FAIL, $failures items"
    exit 1
}
puts "check clock: PASS at every corner"
