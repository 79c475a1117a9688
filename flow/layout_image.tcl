# ============================================================================
# layout_image.tcl  Picture of a stage's DEF
# ============================================================================
# Run by the open tool with QT_QPA_PLATFORM=offscreen; the layout tool draws
# no pictures.

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(IMAGE_DEF)

# The supply wires are taken out of this session's copy, to show the cells.
if {!$::env(IMAGE_POWER)} {
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}

# Supply pin shapes
# The supply pins repeat the met5 straps, one shape a strap, and none of
# them touches the die edge. The viewer then marks each shape at its centre,
# and the marks stack into a band near the middle of the picture.
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
}

save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
