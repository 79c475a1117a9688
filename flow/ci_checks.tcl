# ============================================================================
# ci_checks.tcl  Constraints, macros and supplies of a stage database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(CHECK_STAGE)
set failures 0

proc verdict {name fails detail} {
    global failures
    if {$fails} {
        puts "check $name: FAIL $detail"
        incr failures
    } else {
        puts "check $name: PASS $detail"
    }
}

read_libraries
read_db $flow_dir/$stage.odb
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Queries that match nothing
# ----------------------------------------------------------------------------
# Every query of the constraints is wrapped, so that one which finds no
# object is counted, unless the constraint asks for -quiet.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $query ci_found_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [ci_found_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}

# Each mode's file is read in turn into the same session; the second
# reading is checked on its own.
set modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
foreach {mode sdc} $modes {
    set empty_queries {}
    read_sdc $sdc
    verdict "sdc_matches_$mode" [llength $empty_queries] \
        "[llength $empty_queries] queries match nothing [lrange $empty_queries 0 9]"

    # Endpoints without a constraint. The timer lists an endpoint whose only
    # data comes from an unclocked port, such as a reset port through the
    # test bypass in shift mode, even where a maximum delay bounds it; such
    # an endpoint counts as constrained once a bounded path to it is found.
    with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
    set listed 0
    set endpoints {}
    foreach line [split $setup_report \n] {
        if {[regexp {(\d+) unconstrained endpoint} $line -> count]} {
            set listed $count
        } elseif {[regexp {^\s+(\S+)$} $line -> pin_name]} {
            lappend endpoints $pin_name
        }
    }
    set unconstrained {}
    set bounded {}
    foreach pin_name $endpoints {
        set endpoint [get_pins -quiet $pin_name]
        if {![llength $endpoint]} { set endpoint [get_ports -quiet $pin_name] }
        if {![llength $endpoint]} {
            lappend unconstrained $pin_name
            continue
        }
        set path [find_timing_paths -to $endpoint -path_delay max]
        if {[llength $path] && [get_property [lindex $path 0] slack] < 1e29} {
            lappend bounded $pin_name
        } else {
            lappend unconstrained $pin_name
        }
    }
    if {[llength $endpoints] != $listed} {
        verdict "unconstrained_$mode" 1 "the timer counts $listed unconstrained endpoints and lists [llength $endpoints]"
    } else {
        verdict "unconstrained_$mode" [llength $unconstrained] \
            "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 9], [llength $bounded] bounded by a maximum delay alone [lrange $bounded 0 9]"
    }
    if {[llength $unconstrained]} { puts [string range $setup_report 0 3000] }

    if {$mode eq "func"} {
        with_output_to_variable clock_report { check_setup -verbose -no_clock }
        set unclocked 0
        foreach line [split $clock_report \n] {
            if {[regexp {(\d+) unclocked register} $line -> count]} { set unclocked $count }
        }
        verdict "clocked_$mode" [expr {$unclocked > 0}] "$unclocked unclocked register pins"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set die [[block] getDieArea]
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal {}
foreach macro $macros {
    set box [$macro getBBox]
    set name [plain_name $macro]
    if {![$macro isFixed] && [$macro getPlacementStatus] ne "FIRM"} { lappend illegal "$name not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal "$name outside the die"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { lappend illegal "$name off the 5 nm grid" }
    if {[$macro getOrient] ni {R90 R270 MXR90 MYR90}} { lappend illegal "$name not turned a quarter ([$macro getOrient])" }
    foreach other $macros {
        if {$other eq $macro} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [plain_name $other]"
        }
    }
}
# Cells that global placement has not legalized yet may still lie over a
# macro; fixed ones (taps, read registers) may not.
set covered 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set second [$macro getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            incr covered
            break
        }
    }
}
if {$covered} { lappend illegal "$covered fixed cells under macros" }
verdict macros [llength $illegal] "[llength $macros] macros [lrange $illegal 0 9]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins 0
set examples {}
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {[llength $examples] < 5} { lappend examples "[plain_name $inst]/[[$iterm getMTerm] getName]" }
        }
    }
}
verdict supply_pins $open_pins "$open_pins supply pins on no supply net $examples"

# The grid's own shapes must form one piece per net; cells off their rows
# before legalization are left to the pin check above.
foreach net {vccd1 vssd1} {
    set fault [catch {check_power_grid -net $net -floorplanning} message]
    verdict "grid_$net" $fault [expr {$fault ? $message : "connected"}]
}

if {$failures} {
    error "ci_checks: $failures checks failed on $stage"
}
