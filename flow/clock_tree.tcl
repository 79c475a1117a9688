# ============================================================================
# clock_tree.tcl  Symbol clock trunk, local trees and repair after them
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_scenes 9_place

set die [[block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set channels [plan_channels $die_width $die_height]
set layout [plan_layout $die_width $die_height]

set trunk_cell  sky130_fd_sc_hd__clkinv_16
set tap_cell    sky130_fd_sc_hd__clkbuf_16
set turn_cell   sky130_fd_sc_hd__clkinv_8

# ----------------------------------------------------------------------------
# Channels and bands of the trunk
# ----------------------------------------------------------------------------
# The trunk runs down the east channel from the port to the middle
# corridor, west along it, and up and down each channel. Its drivers stand
# in the channels at the middle corridor's height; each channel is cut
# into four bands, and each band of each channel has a tap.
set centres [dict create]
dict for {name box} $channels {
    dict set centres $name [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
}
lassign [dict get $layout corridor_middle] low high
set middle_level [expr {($low + $high) / 2.0}]
lassign $plan(core_margin) core_bottom core_top
set core_low $core_bottom
set core_high [expr {$die_height - $core_top}]
set bands 4

proc location {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Region of a point: the channel nearest in x and its band in y. Macro
# clock pins take the channel nearest their pin.
proc region_of {x y} {
    global centres channels core_low core_high bands
    set channel ""
    set nearest 1e9
    dict for {name box} $channels {
        lassign $box x0 - x1 -
        set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
        if {$distance < $nearest} { set channel $name; set nearest $distance }
    }
    set band [expr {int(($y - $core_low) / (($core_high - $core_low) / $bands))}]
    set band [expr {min(max($band, 0), $bands - 1)}]
    return $channel/band$band
}

# Places a cell on the row site nearest a point; detailed placement then
# makes it legal.
proc place_at {inst x y} {
    global plan
    set site [dbu $plan(site_width)]
    set row [dbu $plan(row_height)]
    set left [lindex $plan(core_margin) 2]
    set bottom [lindex $plan(core_margin) 0]
    set column [expr {round(($x - $left) / $plan(site_width))}]
    set line [expr {round(($y - $bottom) / $plan(row_height))}]
    $inst setLocation [expr {[dbu $left] + $column * $site}] [expr {[dbu $bottom] + $line * $row}]
    $inst setOrient [expr {$line % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus PLACED
}

# Places a cell at the median point of the pins that it drives
proc place_near {inst loads} {
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [location $load] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set middle [expr {[llength $xs] / 2}]
    place_at $inst [lindex $xs $middle] [lindex $ys $middle]
}

proc is_clock_gate {inst} {
    return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Sinks by region
# ----------------------------------------------------------------------------
# Registers, SRAM clock pins and clock gates on the symbol clock port net.
# Every clock gate is cloned towards its leaves: its registers are split by
# region and then into groups of at most gate_fanout, in serpentine order
# through bands of 40 um, and each group gets a copy of the gate at its
# centre. Each copy is fed by its own region's tap, and the tree builder
# gives it a small tree of its own.
set clock_port [[block] findBTerm sym_clk]
set port_net [$clock_port getNet]
set gate_fanout 24
set band 40.0

proc serpentine {iterms} {
    global band
    set keyed {}
    foreach iterm $iterms {
        lassign [location $iterm] x y
        set line [expr {int($y / $band)}]
        lappend keyed [list $line [expr {$line % 2 ? -$x : $x}] $iterm]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

# A gate that drives an SRAM's clk1 is taken off the port net here and
# hung below its macro's read registers further down. Left on the port
# net meanwhile, the eight gates across the die loaded the root and put
# every tap 1.2 ns late while the taps were balanced.
proc drives_read_clock {inst} {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock] && [[$load getMTerm] getName] eq "clk1"} { return 1 }
    }
    return 0
}

set region_sinks [dict create]
set gated_nets {}
set clones 0
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![is_clock_gate $inst]} {
        dict lappend region_sinks [region_of {*}[location $iterm]] $iterm
        continue
    }
    if {[drives_read_clock $inst]} {
        $iterm disconnect
        continue
    }

    set gated [[$inst findITerm GCLK] getNet]
    set groups [dict create]
    foreach load [$gated getITerms] {
        if {[$load isOutputSignal]} continue
        dict lappend groups [region_of {*}[location $load]] $load
    }
    set first 1
    dict for {region loads} $groups {
        set loads [serpentine $loads]
        set count [expr {int(ceil(double([llength $loads]) / $gate_fanout))}]
        set size [expr {int(ceil(double([llength $loads]) / $count))}]
        for {set start 0} {$start < [llength $loads]} {incr start $size} {
            set members [lrange $loads $start [expr {$start + $size - 1}]]
            if {$first} {
                set first 0
                place_near $inst $members
                dict lappend region_sinks $region $iterm
                lappend gated_nets $gated
                continue
            }
            incr clones
            set name "[$inst getName]_$clones"
            set clone [odb::dbInst_create [block] [$inst getMaster] $name]
            foreach pin {GATE SCE} { [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet] }
            set net [odb::dbNet_create [block] ${name}_gclk]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach load $members { $load disconnect; $load connect $net }
            place_near $clone $members
            dict lappend region_sinks $region [$clone findITerm CLK]
            lappend gated_nets $net
        }
    }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Placed inverters carry the clock from the port at the north-east corner
# down the east channel to the middle corridor, and west along the
# corridor in two legs of about 1 mm each. At each channel a drop inverter
# drives the channel's four taps, about 0.75 mm up and down. An inverter
# takes 0.3 to 0.5 ns for such a load at the slow corner, where a buffer
# takes 0.5 to 0.7 ns. Drivers in order, each with its channel, its
# height (at the port or at the middle corridor) and the driver that
# feeds it:
set pin_box [$clock_port getBBox]
set port_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set port_y [expr {$core_high - 2 * $plan(row_height)}]

set drivers {
    root                  write_east        port    {}
    line_east             write_east        middle  root
    drop_write_east       write_east        middle  line_east
    drop_accumulator_read accumulator_read  middle  line_east
    line_centre           write_middle      middle  line_east
    drop_write_middle     write_middle      middle  line_centre
    drop_store_read       store_read        middle  line_centre
    drop_correlator       correlator        middle  line_centre
}

# Each region's tap hangs on its channel's drop.
proc tap_parent {region} {
    return drop_[lindex [split $region /] 0]
}

set trunk_nets {}
set trunk_cells {}
set driver_net [dict create]
set inversions [dict create]
foreach {name channel level parent} $drivers {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $trunk_cell] clock_trunk_$name]
    if {$parent eq ""} {
        [$inst findITerm A] connect $port_net
        dict set inversions $name 1
    } else {
        [$inst findITerm A] connect [dict get $driver_net $parent]
        dict set inversions $name [expr {[dict get $inversions $parent] + 1}]
    }
    set net [odb::dbNet_create [block] clock_trunk_${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    if {$level eq "port"} {
        place_at $inst $port_x $port_y
    } else {
        place_at $inst [dict get $centres $channel] $middle_level
    }
    dict set driver_net $name $net
    lappend trunk_nets $net
    lappend trunk_cells $inst
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# One tap for each region, at the centre of its sinks, turns the clock
# upright again where its driver leaves it inverted; the tree builder
# works below the taps. An inverting tap is of strength 8, since the input
# of a strength 16 inverter loads the trunk with 38 fF.
set tap_nets {}
dict for {region sinks} $region_sinks {
    set parent [tap_parent $region]
    set inverted [expr {[dict get $inversions $parent] % 2}]
    set name clock_tap_[string map {/ _} $region]
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster [expr {$inverted ? $turn_cell : $tap_cell}]] $name]
    [$inst findITerm A] connect [dict get $driver_net $parent]
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm [expr {$inverted ? "Y" : "X"}]] connect $net
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
    place_near $inst $sinks
    lappend tap_nets $net
    lappend trunk_cells $inst
    puts [format "clock_tree: tap %-24s %5d sinks" $region [llength $sinks]]
}
puts "clock_tree: [llength $trunk_cells] trunk and tap buffers, $clones clock gates cloned"
global_connect

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }

# Double width and spacing on met4 for the trunk; its east-west runs
# still take met3, the preferred layer in that direction.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
keep_to_layer met4 [lmap net $trunk_nets {$net getName}]

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------
# The gated nets get their trees first. The trees below the taps follow in
# a second call, which then counts each gate with the tree behind it and
# balances gated registers against free ones; built in one call, the gated
# ones came 0.6 ns late.
set apb_net [[[block] findBTerm apb_pclk] getNet]
foreach iterm [$apb_net getITerms] {
    if {[is_clock_gate [$iterm getInst]]} { lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet] }
}
set tree_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_options [list -buf_list $tree_cells -apply_ndr none -sink_clustering_size 30 {*}$clock_tree_options]
clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] {*}$tree_options
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets {$net getName}] [$apb_net getName]] {*}$tree_options

# ----------------------------------------------------------------------------
# Balance of the taps
# ----------------------------------------------------------------------------
# The taps near the port see the clock up to 2 ns before the latest one.
# Each earlier tap gets a chain of delay cells ahead of it, one cell a
# round, until the middle of its registers' arrivals is within the
# tolerance of the latest tap's; a cell that overshoots comes out again.
set_propagated_clock [all_clocks]

proc clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![is_clock_gate $inst])} {
            lappend found $iterm
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[clock_sinks [$output getNet]]
            }
        }
    }
    return $found
}

proc arrival_range {iterms} {
    set times {}
    foreach iterm $iterms {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        lappend times [get_property $pin arrival_max_rise]
    }
    set times [lsort -real $times]
    return [list [lindex $times 0] [lindex $times end]]
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
}

# Puts a delay cell ahead of a clock input, at a given location
proc insert_pad {cell input location} {
    global padded
    incr padded
    set pad [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] clock_pad_$padded]
    set output [odb::dbNet_create [block] clock_pad_${padded}_net]
    $output setSigType CLOCK
    [$pad findITerm A] connect [$input getNet]
    [$pad findITerm X] connect $output
    $input disconnect
    $input connect $output
    $pad setLocation {*}$location
    $pad setPlacementStatus PLACED
    return $pad
}

# Delay of each cell at the slow corner, late derate included, driving the
# next cell of its chain
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 0.95
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.60
    sky130_fd_sc_hd__clkbuf_2        0.30
    sky130_fd_sc_hd__clkbuf_1        0.18
}
set padded 0

# Brings the middle arrival of each entry's sinks to its target with a
# chain of delay cells ahead of the entry's cell, one cell a round. The
# largest cell that fits goes to the head of the chain; a cell that
# overshoots comes out again, and its kind is not tried again on that
# entry. Entries map a name to {cell sinks target}; sinks is a command
# that returns the pins to measure. Returns the chains by name.
proc balance {entries cells tolerance rounds} {
    set chains [dict create]
    set banned [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set changes 0
        dict for {name entry} $entries {
            lassign $entry anchor sinks target
            lassign [arrival_range [{*}$sinks]] early late
            if {$early eq ""} continue
            set missing [expr {$target - ($early + $late) / 2.0}]
            set chain [expr {[dict exists $chains $name] ? [dict get $chains $name] : {}}]
            if {$missing < -$tolerance && [llength $chain]} {
                set pad [lindex $chain 0]
                dict lappend banned $name [[$pad getMaster] getName]
                set feed [[$pad findITerm A] getNet]
                set output [[$pad findITerm X] getNet]
                foreach load [$output getITerms] {
                    if {[$load isOutputSignal]} continue
                    $load disconnect
                    $load connect $feed
                }
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $output
                dict set chains $name [lrange $chain 1 end]
                incr changes
                continue
            }
            if {$missing < $tolerance} continue
            set choice ""
            foreach {cell delay} $cells {
                if {[dict exists $banned $name] && $cell in [dict get $banned $name]} continue
                if {$delay <= $missing + $tolerance} { set choice $cell; break }
            }
            if {$choice eq ""} continue
            set head [expr {[llength $chain] ? [lindex $chain 0] : $anchor}]
            set input [expr {[is_clock_gate $head] ? [$head findITerm CLK] : [input_of $head]}]
            set pad [insert_pad $choice $input [$anchor getLocation]]
            dict set chains $name [linsert $chain 0 $pad]
            incr changes
        }
        puts "clock_tree: balance round $round, $changes delay cells added or removed"
        if {!$changes} break
        detailed_placement
    }
    return $chains
}

# The latest of the middle arrivals of several lists of sinks
proc latest_middle {sink_lists} {
    set latest ""
    foreach sinks $sink_lists {
        lassign [arrival_range $sinks] early late
        set middle [expr {($early + $late) / 2.0}]
        if {$latest eq "" || $middle > $latest} { set latest $middle }
    }
    return $latest
}

proc chain_cells {chains} {
    set cells {}
    dict for {name chain} $chains { lappend cells {*}$chain }
    return $cells
}

# Each earlier tap is brought within 0.08 ns of the latest tap.
estimate_parasitics -placement
set entries [dict create]
set target [latest_middle [lmap net $tap_nets {clock_sinks $net}]]
foreach net $tap_nets {
    dict set entries [$net getName] [list [[$net getFirstOutput] getInst] [list clock_sinks $net] $target]
}
set chains [balance $entries $delay_cells 0.08 8]
lappend trunk_cells {*}[chain_cells $chains]
foreach net $tap_nets {
    lassign [arrival_range [clock_sinks $net]] early late
    set count [expr {[dict exists $chains [$net getName]] ? [llength [dict get $chains [$net getName]]] : 0}]
    puts [format "clock_tree: %-34s arrivals %.3f to %.3f ns, %d delay cells" [$net getName] $early $late $count]
}

# ----------------------------------------------------------------------------
# SRAM read clocks
# ----------------------------------------------------------------------------
# The read register behind an SRAM loads dout1 on the rising edge at which
# the macro ends it, so the register's clock must not come after the
# macro's clk1. The tree builder spreads a macro's 32 read registers over
# up to five leaves, some under other taps. Each macro's read registers
# therefore get four leaves of their own, eight registers each in order
# along the face (through copies of their clock gate where they are gated),
# behind a tap of their own. The tap copies the one of the leaf that held
# most of them and is fed from the trunk ahead of that tap's delay cells,
# and stands beside it; hung on the tap's output, the leaves slowed every other
# branch of that tap by 0.6 ns, and placed beside the registers, the new
# taps' long branches slowed the trunk by 0.45 ns. A buffer at the middle
# of the registers feeds the four leaves, which spread by 0.27 ns when fed
# from afar. Each clk1 has a clock gate of its own, open only in a cycle
# with a read. The gate stands at the pin. Where the read registers are
# free, it hangs on the read leaf nearest the pin, so that clk1 comes one
# gate delay after its registers. Where they are gated, it is fed from
# the buffer, beside their leaves: hung on a register leaf, the wire to
# the pin put clk1 0.45 to 0.6 ns after the registers and made them the
# earliest sinks in release 2.0.
set read_leaf_cell  sky130_fd_sc_hd__buf_16
set read_lead       {free 0.25 gated 0.30}
set gate_lead       0.40
set read_leaves     4

proc clock_input {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { set pin [$inst findITerm A] }
    return $pin
}

# Tap above a leaf, the trunk net ahead of its delay cells, and the clock
# gate in front of the leaf if any
proc tap_above {net} {
    set gate ""
    set tap ""
    for {set level 0} {$level < 24} {incr level} {
        set inst [[$net getFirstOutput] getInst]
        if {[string match clock_trunk_* [$inst getName]] && $tap ne ""} { return [list $net $tap $gate] }
        if {[string match clock_tap_* [$inst getName]]} { set tap $inst }
        if {$gate eq "" && [is_clock_gate $inst]} { set gate $inst }
        set net [[clock_input $inst] getNet]
    }
    error "clock_tree: no trunk above [$net getName]"
}

proc read_leaf {name feed gate loads} {
    global read_leaf_cell
    if {$gate eq ""} {
        set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $read_leaf_cell] $name]
    } else {
        set inst [odb::dbInst_create [block] [$gate getMaster] $name]
        foreach pin {GATE SCE} { [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    }
    [clock_input $inst] connect $feed
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    [$inst getFirstOutput] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    if {[llength $loads]} { place_near $inst $loads }
    return $inst
}

set read_groups {}
set read_leaves_of [dict create]
set read_gate_of [dict create]
foreach macro [sram_instances] {
    set pins [lmap register [dict values [read_registers $macro]] {$register findITerm CLK}]
    set counts [dict create]
    foreach pin $pins { dict incr counts [[$pin getNet] getName] }
    set majority [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    lassign [tap_above [[block] findNet $majority]] trunk tap gate

    # Registers in order along the read face, which runs north-south on a
    # turned macro; ordered by x there, each leaf's eight registers spread
    # over the face's height, and the gate copies drove them with 0.23 ns
    # of slew at the typical corner against 0.15 ns.
    set box [$macro getBBox]
    set along [expr {[$box dy] > [$box dx] ? 1 : 0}]
    set keyed [lsort -real -index 0 [lmap pin $pins {list [lindex [location $pin] $along] $pin}]]
    set pins [lmap item $keyed {lindex $item 1}]
    set name clock_read_[llength $read_groups]
    set head [odb::dbInst_create [block] [$tap getMaster] ${name}_tap]
    set feed [odb::dbNet_create [block] ${name}_tap_net]
    $feed setSigType CLOCK
    [$head findITerm A] connect $trunk
    [$head getFirstOutput] connect $feed
    lassign [$tap getLocation] x y
    $head setLocation $x $y
    $head setPlacementStatus PLACED
    set hub [read_leaf ${name}_hub $feed "" {}]
    place_near $hub $pins
    set feed [[$hub getFirstOutput] getNet]

    set size [expr {[llength $pins] / $read_leaves}]
    set leaves {}
    for {set leaf 0} {$leaf < $read_leaves} {incr leaf} {
        set loads [lrange $pins [expr {$leaf * $size}] [expr {($leaf + 1) * $size - 1}]]
        lappend leaves [read_leaf ${name}_leaf_$leaf $feed $gate $loads]
    }

    # The leaf nearest clk1 feeds its buffer; the first leaf by x, 460 um
    # away, came 0.28 ns after its siblings.
    set clock_pin [$macro findITerm clk1]
    lassign [location $clock_pin] pin_x pin_y
    set nearest ""
    foreach leaf $leaves {
        lassign [location [clock_input $leaf]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $leaf] }
    }
    set driver [[[$clock_pin getNet] getFirstOutput] getInst]
    if {![is_clock_gate $driver]} {
        error "clock_tree: clk1 of [plain_name $macro] is driven by [$driver getName], not by a clock gate"
    }
    set gate_clock [$driver findITerm CLK]
    if {$gate eq ""} {
        $gate_clock connect [[[lindex $nearest 1] getFirstOutput] getNet]
    } else {
        $gate_clock connect $feed
        dict set read_gate_of $macro $driver
    }
    place_at $driver {*}[location $clock_pin]
    lappend trunk_cells $head $hub {*}$leaves $driver
    lappend read_groups [list $macro $head $pins]
    dict set read_leaves_of $macro $leaves
    puts [format "clock_tree: %s read tap on %s%s" [plain_name $macro] [$trunk getName] \
        [expr {$gate eq "" ? "" : ", leaves copies of [$gate getName]"}]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Balance of the leaves
# ----------------------------------------------------------------------------
# Below balanced taps the leaves still differ: a leaf behind a clock gate
# copy or far down its tap's tree comes up to 0.45 ns after a free leaf
# next to the tap. The leaves' target is the ninth decile of their middle
# arrivals, so that the late leaves set it and a lone outlier does not;
# every earlier leaf gets delay cells ahead of its driver. Then each read
# tap brings its clk1 just after that target, and the read leaves of each
# macro are brought to the leaf that feeds clk1, so that every read
# register stands one buffer delay before clk1 and no later.
proc leaf_registers {leaf} {
    set loads {}
    foreach load [[[$leaf getFirstOutput] getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential] && ![is_clock_gate [$load getInst]]} { lappend loads $load }
    }
    return $loads
}

set leaf_cells {
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.60
    sky130_fd_sc_hd__clkbuf_2        0.30
    sky130_fd_sc_hd__clkbuf_1        0.18
}
set leaf_tolerance 0.06
set leaves {}
foreach inst [[block] getInsts] {
    if {[regexp {^(clock_trunk_|clock_tap_|clock_read_|clock_pad_)} [$inst getName]]} continue
    set master [$inst getMaster]
    if {![is_clock_gate $inst] && ![regexp {__(clkbuf|buf|clkinv|inv)_\d+$} [$master getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    if {[llength [leaf_registers $inst]]} { lappend leaves $inst }
}
estimate_parasitics -placement
set middles {}
foreach leaf $leaves {
    lassign [arrival_range [leaf_registers $leaf]] early late
    lappend middles [expr {($early + $late) / 2.0}]
}
set middles [lsort -real $middles]
set leaf_target [lindex $middles [expr {[llength $middles] * 9 / 10}]]
set entries [dict create]
foreach leaf $leaves {
    dict set entries [$leaf getName] [list $leaf [list leaf_registers $leaf] $leaf_target]
}
set chains [balance $entries $leaf_cells $leaf_tolerance 6]
lappend trunk_cells {*}[chain_cells $chains]
puts [format "clock_tree: %d leaves, target %.3f ns, %d delay cells" [llength $leaves] $leaf_target [llength [chain_cells $chains]]]

# Each read tap brings its registers' middle arrival to read_lead before
# the leaves' target, and the read leaves of each macro are brought to
# the latest of them. A gated macro's clk1 copy then gets delay cells
# until clk1 stands gate_lead after its latest register; with 0.25 and
# 0.32 ns there the fast corner kept 0.001 ns or less over the order limit
# after routing, so the gated registers stand a little earlier and their
# clk1 a delay cell later.
set entries [dict create]
foreach group $read_groups {
    lassign $group macro head pins
    set kind [expr {[dict exists $read_gate_of $macro] ? "gated" : "free"}]
    dict set entries [plain_name $macro] [list $head [list list {*}$pins] [expr {$leaf_target - [dict get $read_lead $kind]}]]
}
set chains [balance $entries $delay_cells $leaf_tolerance 8]
lappend trunk_cells {*}[chain_cells $chains]

estimate_parasitics -placement
set entries [dict create]
dict for {macro group_leaves} $read_leaves_of {
    set latest [latest_middle [lmap leaf $group_leaves {leaf_registers $leaf}]]
    foreach leaf $group_leaves {
        dict set entries [$leaf getName] [list $leaf [list leaf_registers $leaf] $latest]
    }
}
set chains [balance $entries $leaf_cells $leaf_tolerance 6]
lappend trunk_cells {*}[chain_cells $chains]

proc clock_pin_of {macro} {
    return [list [$macro findITerm clk1]]
}
estimate_parasitics -placement
set entries [dict create]
foreach group $read_groups {
    lassign $group macro head pins
    if {![dict exists $read_gate_of $macro]} continue
    lassign [arrival_range $pins] early late
    dict set entries [plain_name $macro] [list [dict get $read_gate_of $macro] [list clock_pin_of $macro] [expr {$late + $gate_lead}]]
}
set chains [balance $entries $leaf_cells $leaf_tolerance 6]
lappend trunk_cells {*}[chain_cells $chains]

estimate_parasitics -placement
foreach group $read_groups {
    lassign $group macro head pins
    lassign [arrival_range $pins] early late
    lassign [arrival_range [clock_pin_of $macro]] clock_arrival
    puts [format "clock_tree: %s read registers %.3f to %.3f ns, clk1 %.3f ns" \
        [plain_name $macro] $early $late $clock_arrival]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The chip top balances the frame synchronizer to the block's clock arrival
# at the port registers, so these keep release 2.0's within 0.1 ns at each
# corner (specification, section 12). Left on the leaves above, they came
# up to 0.26 ns late at the slow corner (run 148). The registers of the
# table generated from release 2.0 on one leaf, and within 0.06 ns of each
# other there, get a copy of that leaf of their own, fed from the net
# ahead of it; a leaf below a clock gate gets a copy of the gate. Split
# further by squares of 100 um, into groups of at most eight or into
# groups that span at most 150 um, they overflowed the global routes
# (runs 157, 163 and 167). Each copy is brought to
# the mean of its registers' slow arrivals in the table, less 0.11 ns, by
# which the placement's estimate read the port registers' clock early
# against the routed wires of run 147 (0.07 to 0.16 ns), by its size,
# its feed and then by delay cells.
set port_table [file join [file dirname [info script]] release_2_0_port_clocks.txt]
set port_offset 0.11
set port_tolerance 0.03
set port_bin 0.06
set port_target [dict create]
set channel [open $port_table]
foreach line [split [read $channel] \n] {
    if {[regexp {^register\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $line -> name slow]} {
        regsub {\$_[A-Z0-9_]+_$} $name {} key
        dict set port_target $key $slow
    }
}
close $channel
if {![dict size $port_target]} {
    error "clock_tree: no port register in $port_table"
}

set port_groups [dict create]
set port_found 0
foreach inst [[block] getInsts] {
    regsub {\$_[A-Z0-9_]+_$} [plain_name $inst] {} key
    if {![dict exists $port_target $key]} continue
    set pin [$inst findITerm CLK]
    set driver [[[$pin getNet] getFirstOutput] getInst]
    set bin [expr {int([dict get $port_target $key] / $port_bin)}]
    dict lappend port_groups [list [$driver getName] $bin] [list $pin [dict get $port_target $key]]
    incr port_found
}
if {$port_found != [dict size $port_target]} {
    error "clock_tree: $port_found of [dict size $port_target] port registers of the table found"
}

# A clock buffer left without loads goes, and the buffers above it that
# it leaves without loads
set removed [dict create]
proc remove_unloaded {inst} {
    global removed
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} return
    set net [$output getNet]
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} return
    }
    if {[is_clock_gate $inst]} {
        puts "clock_tree: [$inst getName] left without loads"
        return
    }
    set feed [[clock_input $inst] getNet]
    dict set removed $inst 1
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$feed eq "NULL" || [llength [$feed getBTerms]]} return
    set above [$feed getFirstOutput]
    if {$above ne "NULL" && ![string match clock_trunk_* [[$above getInst] getName]] && ![string match clock_tap_* [[$above getInst] getName]]} {
        remove_unloaded [$above getInst]
    }
}

# Sizes from fastest to slowest, for buffers and for gate copies
set port_sizes {
    buffer {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
            sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
    gate   {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
}
set port_leaves {}
set count 0
dict for {group members} $port_groups {
    set driver [[block] findInst [lindex $group 0]]
    set feed [[clock_input $driver] getNet]
    set name clock_port_[incr count]

    # A leaf below a clock gate, directly or through the buffers of its
    # tree, becomes a copy of that gate, fed ahead of it, so that it can be
    # fed from further up and stay gated. A buffer leaf two levels below
    # the output gate came 0.13 ns late (run 173).
    set gate ""
    set above $driver
    for {set level 0} {$level < 4} {incr level} {
        if {[is_clock_gate $above]} {
            set gate $above
            set feed [[clock_input $gate] getNet]
            break
        }
        set output [[[clock_input $above] getNet] getFirstOutput]
        if {$output eq "NULL"} break
        set above [$output getInst]
        if {[regexp {^clock_(trunk|tap)_} [$above getName]]} break
    }
    if {$gate ne ""} {
        set kind gate
        set leaf [odb::dbInst_create [block] [$gate getMaster] $name]
        foreach pin {GATE SCE} { [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    } else {
        set kind buffer
        set leaf [odb::dbInst_create [block] [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] $name]
    }
    [clock_input $leaf] connect $feed
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    [$leaf getFirstOutput] connect $net
    set pins [lmap member $members {lindex $member 0}]
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    place_near $leaf $pins
    remove_unloaded $driver
    set targets [lmap member $members {lindex $member 1}]
    set target [expr {[tcl::mathop::+ {*}$targets] / [llength $targets] - $port_offset}]
    lappend port_leaves [list $leaf $kind $pins $target]
}
detailed_placement

# Each leaf takes, of its sizes and of the net ahead of it or one or two
# drivers further up, the one that brings it nearest its target, all
# leaves tried together a setting at a time. No leaf is fed from above a
# clock gate, since its registers would then load in every cycle (run
# 158); a leaf below a gate is a copy of that gate and climbs the free
# tree above it. A leaf still early then gets
# delay cells ahead of it and its size is chosen again. Sizes and delay
# cells stepped one at a time a round swung some leaves across their
# target in every round (run 149). Tried together, the leaves change each
# other's loads, so the leaves left off their targets are tried again
# with the others held (run 151).
proc feed_levels {leaf} {
    set levels [list [[clock_input $leaf] getNet]]
    set net [lindex $levels 0]
    for {set level 1} {$level <= 2} {incr level} {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} break
        set above [$output getInst]
        if {[regexp {^clock_(trunk|tap)_} [$above getName]] || [is_clock_gate $above]} break
        set net [[clock_input $above] getNet]
        lappend levels $net
    }
    return $levels
}

# Sizes whose slew at the registers passes 0.25 ns at the slow corner are
# not taken (runs 153 and 158)
proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] slew_max])}]
    }
    return $worst
}

proc leaf_missing {entry} {
    lassign $entry leaf kind pins target
    lassign [arrival_range $pins] early late
    return [expr {$target - ($early + $late) / 2.0}]
}

proc choose_settings {entries levels_of} {
    global port_sizes
    set best [dict create]
    for {set level 0} {$level <= 2} {incr level} {
        for {set size 0} {$size < 5} {incr size} {
            set tried {}
            foreach entry $entries {
                lassign $entry leaf kind
                set levels [dict get $levels_of [$leaf getName]]
                set sizes [dict get $port_sizes $kind]
                if {$level >= [llength $levels] || $size >= [llength $sizes]} continue
                set input [clock_input $leaf]
                $input disconnect
                $input connect [lindex $levels $level]
                $leaf swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
                lappend tried $entry
            }
            if {![llength $tried]} continue
            estimate_parasitics -placement
            foreach entry $tried {
                set leaf [lindex $entry 0]
                if {$size > 0 && [worst_slew [lindex $entry 2]] > 0.25} continue
                set missing [leaf_missing $entry]
                if {![dict exists $best [$leaf getName]] || abs($missing) < abs([lindex [dict get $best [$leaf getName]] 0])} {
                    dict set best [$leaf getName] [list $missing $level $size]
                }
            }
        }
    }
    foreach entry $entries {
        lassign $entry leaf kind
        lassign [dict get $best [$leaf getName]] missing level size
        set input [clock_input $leaf]
        $input disconnect
        $input connect [lindex [dict get $levels_of [$leaf getName]] $level]
        $leaf swapMaster [[ord::get_db] findMaster [lindex [dict get $port_sizes $kind] $size]]
    }
    return $best
}

set levels_of [dict create]
foreach entry $port_leaves {
    set leaf [lindex $entry 0]
    dict set levels_of [$leaf getName] [feed_levels $leaf]
}
set best [choose_settings $port_leaves $levels_of]
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set off [lmap entry $port_leaves {
        if {abs([leaf_missing $entry]) <= $port_tolerance} continue
        set entry
    }]
    puts "clock_tree: port leaves round $round, [llength $off] of [llength $port_leaves] off their targets"
    if {![llength $off]} break
    set best [dict merge $best [choose_settings $off $levels_of]]
}
detailed_placement

set early_leaves {}
set entries [dict create]
foreach entry $port_leaves {
    lassign $entry leaf kind pins target
    if {[lindex [dict get $best [$leaf getName]] 0] <= 0.09} continue
    lappend early_leaves $entry
    dict set entries [$leaf getName] [list $leaf [list list {*}$pins] $target]
}
set port_pads [dict create]
if {[llength $early_leaves]} {
    set port_pads [balance $entries $leaf_cells $port_tolerance 6]
    foreach entry $early_leaves {
        set leaf [lindex $entry 0]
        dict set levels_of [$leaf getName] [list [[clock_input $leaf] getNet]]
    }
    choose_settings $early_leaves $levels_of
    detailed_placement
}

estimate_parasitics -placement
foreach entry $port_leaves {
    lassign $entry leaf kind pins target
    lassign [arrival_range $pins] early late
    puts [format "clock_tree: %-16s %-28s %2d port registers %.3f to %.3f ns, target %.3f ns" \
        [$leaf getName] [[$leaf getMaster] getName] [llength $pins] $early $late $target]
    lappend trunk_cells $leaf
}
foreach {name chain} $port_pads { lappend trunk_cells {*}$chain }
set trunk_cells [lmap inst $trunk_cells {
    if {[dict exists $removed $inst]} continue
    set inst
}]

# Repair keeps its hands off the trunk, the taps and their chains.
set_dont_touch [lmap inst $trunk_cells {$inst getName}]
set_dont_touch [lmap net $trunk_nets {$net getName}]
# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------
# The port budgets follow the tree once it stands, so the constraints are
# read again. Setup and hold are repaired in both modes at the slow and
# fast corners together, with 0.1 ns of hold margin for the routed wires.
set ::clock_tree_built 1
read_scene_constraints
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report_dir $flow_dir/reports
file mkdir $report_dir
report_cts -out_file $report_dir/clock_tree_cts.rpt
report_clock_latency -clock sym_clk > $report_dir/clock_tree_latency.rpt
report_checks -path_delay max -group_path_count 20 -digits 3 > $report_dir/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/clock_tree_hold.rpt
puts [format "clock_tree: WNS %.3f ns, TNS %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_design_area

save_stage 10_clock_tree
