# ============================================================================
# dropin_table.tcl  Outline and block pins of a release's DEF
# ============================================================================
if {[llength $argv] != 3} {
    puts stderr "usage: tclsh flow/dropin_table.tcl DEF RELEASE OUTPUT"
    exit 1
}
lassign $argv def_file release output

proc fail {message} {
    puts stderr "dropin_table: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Header, outline and pin section
# ----------------------------------------------------------------------------
set channel [open $def_file r]
set units ""
set die ""
set pin_count ""
set pin_text {}
set in_pins 0
while {[gets $channel line] >= 0} {
    if {$in_pins} {
        if {[regexp {^\s*END\s+PINS} $line]} break
        lappend pin_text $line
        continue
    }
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units]} continue
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> dx0 dy0 dx1 dy1]} {
        set die [list $dx0 $dy0 $dx1 $dy1]
        continue
    }
    if {[regexp {^\s*PINS\s+(\d+)\s*;} $line -> pin_count]} { set in_pins 1 }
}
close $channel
if {$units eq ""} { fail "no distance units in $def_file" }
if {$die eq ""} { fail "no rectangular DIEAREA in $def_file" }
if {$pin_count eq ""} { fail "no PINS section in $def_file" }
if {!$in_pins} { fail "PINS section of $def_file does not end" }

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each pin as a dict of direction, use and its shapes {layer x0 y0 x1 y1}
# in absolute database units. A port's shapes stand relative to its
# placement point, which ends the port.
set tokens [regexp -all -inline {\S+} [join $pin_text " "]]
set pins [dict create]
set position 0
set name ""
proc next_token {} {
    global tokens position
    if {$position >= [llength $tokens]} { fail "PINS section ends inside a pin" }
    set token [lindex $tokens $position]
    incr position
    return $token
}
proc expect {wanted} {
    set token [next_token]
    if {$token ne $wanted} { fail "'$wanted' expected in PINS, found '$token'" }
}
proc point {} {
    expect (
    set x [next_token]
    set y [next_token]
    expect )
    if {![string is integer -strict $x] || ![string is integer -strict $y]} { fail "point ( $x $y ) is not in database units" }
    return [list $x $y]
}

while {$position < [llength $tokens]} {
    set token [next_token]
    if {$token ne "-"} { fail "pin expected in PINS, found '$token'" }
    set name [next_token]
    set pin [dict create direction "" use SIGNAL shapes {}]
    set pending {}
    while {1} {
        set token [next_token]
        if {$token eq ";"} break
        if {$token ne "+"} { fail "pin $name: '+' expected, found '$token'" }
        set keyword [next_token]
        switch -- $keyword {
            NET       { next_token }
            SPECIAL   {}
            DIRECTION { dict set pin direction [string tolower [next_token]] }
            USE       { dict set pin use [next_token] }
            PORT      { set pending {} }
            LAYER {
                set layer [next_token]
                lassign [point] x0 y0
                lassign [point] x1 y1
                lappend pending [list $layer $x0 $y0 $x1 $y1]
            }
            PLACED - FIXED {
                lassign [point] px py
                set orient [next_token]
                if {$orient ne "N"} { fail "pin $name: orientation $orient is not read" }
                foreach shape $pending {
                    lassign $shape layer x0 y0 x1 y1
                    dict lappend pin shapes [list $layer [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]]
                }
                set pending {}
            }
            default { fail "pin $name: '$keyword' is not read" }
        }
    }
    if {[llength $pending]} { fail "pin $name has shapes without a placement" }
    if {![llength [dict get $pin shapes]]} { fail "pin $name has no placed shape" }
    dict set pins $name $pin
}
if {[dict size $pins] != $pin_count} { fail "[dict size $pins] pins read, the PINS section holds $pin_count" }

# ----------------------------------------------------------------------------
# Edges and order
# ----------------------------------------------------------------------------
lassign $die die_x0 die_y0 die_x1 die_y1
proc edge_of {x0 y0 x1 y1} {
    global die_x0 die_y0 die_x1 die_y1
    if {$y1 == $die_y1} { return [list top [expr {($x0 + $x1) / 2.0}]] }
    if {$y0 == $die_y0} { return [list bottom [expr {($x0 + $x1) / 2.0}]] }
    if {$x0 == $die_x0} { return [list left [expr {($y0 + $y1) / 2.0}]] }
    if {$x1 == $die_x1} { return [list right [expr {($y0 + $y1) / 2.0}]] }
    return {}
}

set signals {}
set supplies {}
dict for {name pin} $pins {
    if {[dict get $pin use] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    if {[llength [dict get $pin shapes]] != 1} { fail "signal pin $name has [llength [dict get $pin shapes]] shapes" }
    lassign [lindex [dict get $pin shapes] 0] layer x0 y0 x1 y1
    set edge [edge_of $x0 $y0 $x1 $y1]
    if {$edge eq ""} { fail "signal pin $name is off the die edge" }
    lappend signals [list $name {*}$edge]
}
set rows {}
foreach edge {top bottom left right} {
    set order 0
    foreach entry [lsort -real -index 2 [lsearch -all -inline -index 1 $signals $edge]] {
        lassign $entry name edge place
        lappend rows [list $name $edge $place [incr order]]
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc um {value} {
    global units
    return [format %.3f [expr {double($value) / $units}]]
}

set path $def_file
if {[set at [string first /build/ $path]] >= 0} { set path [string range $path $at+1 end] }
set hash [lindex [exec sha256sum $def_file] 0]

set table [open $output w]
puts $table "# [string repeat = 76]"
puts $table "# [file tail $output]  Drop-in outline, block pins and supply pins"
puts $table "# [string repeat = 76]"
puts $table "# Generated by flow/dropin_table.tcl from the final DEF of $release"
puts $table "# ($path), whose SHA-256 is"
puts $table "# $hash."
puts $table "# Regenerate with: make dropin-table RELEASE_DEF=<that DEF>"
puts $table "#"
puts $table "# Coordinates in um. A pin's position is the centre of its shape along"
puts $table "# its edge, and its order counts from the west or south end of the edge."
puts $table "#   outline  x0 y0 x1 y1"
puts $table "#   pin      name direction edge position order layer x0 y0 x1 y1"
puts $table "#   supply   name use layer x0 y0 x1 y1"
puts $table ""
puts $table [format "%-8s %s" outline [join [lmap value $die {um $value}]]]
foreach row $rows {
    lassign $row name edge place order
    set pin [dict get $pins $name]
    lassign [lindex [dict get $pin shapes] 0] layer x0 y0 x1 y1
    puts $table [format "%-8s %-18s %-6s %-6s %10s %4d  %-5s %s" pin $name [dict get $pin direction] \
        $edge [um $place] $order $layer [join [lmap value [list $x0 $y0 $x1 $y1] {um $value}]]]
}
foreach name [lsort $supplies] {
    set pin [dict get $pins $name]
    foreach shape [lsort -integer -index 2 [lsort -integer -index 1 [dict get $pin shapes]]] {
        lassign $shape layer x0 y0 x1 y1
        puts $table [format "%-8s %-6s %-6s %-5s %s" supply $name [string tolower [dict get $pin use]] \
            $layer [join [lmap value [list $x0 $y0 $x1 $y1] {um $value}]]]
    }
}
close $table
puts "dropin_table: [llength $rows] signal pins and [llength $supplies] supply pins of $def_file written to $output"
