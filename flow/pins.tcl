# ============================================================================
# pins.tcl  Block pins of the drop-in, from release 1.1
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 2_macros

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------
# The grade is a drop-in for release 1.1, so every pin takes the layer and
# shape that release 1.1's final DEF gives it: APB on the north edge over
# the store read channel, samples at the middle of the west edge, results
# on the east edge level with the middle corridor, the symbol clock and
# reset at the north-east corner and the test ports on the south edge.
# The pin placer rounds the met2 pin depth from 0.485 to 0.49 um, so each
# shape is drawn as the table gives it.
set table [file join [file dirname [info script]] release_1_1_pins.txt]
set channel [open $table r]
set lines [split [read $channel] "\n"]
close $channel

set tech [[ord::get_db] getTech]
set drawn [dict create]
foreach line $lines {
    if {[lindex $line 0] ne "pin"} continue
    lassign $line kind name direction edge position order layer x0 y0 x1 y1
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: the table names $name, which is not a port of [[block] getName]"
    }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $bpin setPlacementStatus PLACED
    dict set drawn $name 1
}

foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $drawn [$bterm getName]]} {
        error "pins: port [$bterm getName] has no row in [file tail $table]"
    }
}
puts "pins: [dict size $drawn] pins drawn as in release 1.1"

save_stage 3_pins
