# ============================================================================
# common.tcl  Libraries, stage databases and shared queries
# ============================================================================

set flow_dir     $::env(FLOW_DIR)
set design_top   $::env(DESIGN_TOP)
set platform_dir $::env(PLATFORM_DIR)
set func_sdc     $::env(FUNC_SDC)
set shift_sdc    $::env(SHIFT_SDC)

source [file join [file dirname [info script]] config.tcl]

set_thread_count $::env(THREADS)

# Settings that only the layout tool in use takes stand with its make
# include; without them the stages run on the plain commands.
set clock_tree_options {}
set antenna_options {}
set route_options {}
proc keep_to_layer {layer nets} {}
set hooks [file join [file dirname [info script]] .. tools layout_hooks.tcl]
if {[file exists $hooks]} { source $hooks }

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set slow_lib   $::env(SLOW_LIB)
set sram_lib   $::env(SRAM_LIB)
set tech_lef   $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef   $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_lef   $::env(SRAM_LEF)

# Cells that repair may not add: multi-domain cells, probe cells with metal
# on every layer, latches, enable flops and three-state drivers. The
# smallest drives (_0) broke npc.2 beside their neighbours in the first
# sign-off run, so neither synthesis nor repair uses them.
set layout_dont_use {
    sky130_fd_sc_hd__*_0
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv*
}

# Corners by name: cells at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V
# -40 C, with the extraction rules of the kit's maximum, nominal and minimum
# interconnect. The SRAM has a typical view only, which serves every corner.
set corner_lib(slow)     $::env(SLOW_LIB)
set corner_lib(typical)  $::env(TYPICAL_LIB)
set corner_lib(fast)     $::env(FAST_LIB)
set rc_rules_dir         $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules(slow)    $rc_rules_dir/rules.openrcx.sky130A.max.calibre
set corner_rules(typical) $rc_rules_dir/rules.openrcx.sky130A.nom.calibre
set corner_rules(fast)    $rc_rules_dir/rules.openrcx.sky130A.min.calibre

# Without corners, the slow libraries alone are read.
proc read_libraries {{corners {}}} {
    global slow_lib sram_lib corner_lib
    if {![llength $corners]} {
        read_liberty $slow_lib
        read_liberty $sram_lib
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $corner_lib($corner)
        read_liberty -corner $corner $sram_lib
    }
}

proc read_constraints {} {
    global func_sdc
    read_sdc $func_sdc
    read_layout_settings
}

proc read_layout_settings {} {
    global platform_dir layout_dont_use
    set_dont_use $layout_dont_use
    source $platform_dir/setRC.tcl
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc load_stage {name {corners {}}} {
    global flow_dir
    read_libraries $corners
    read_db $flow_dir/$name.odb
    read_constraints

    # Signals route on met1 to met4; met5 belongs to the top
    set_routing_layers -signal met1-met4 -clock met3-met4
}

# Extracts the routed wires once for each corner, with that corner's rules,
# keeps the SPEF beside the stage and hands it to the timer.
proc extract_corners {stage corners {read 1}} {
    global flow_dir corner_rules
    foreach corner $corners {
        extract_parasitics -ext_model_file $corner_rules($corner)
        write_spef $flow_dir/${stage}_$corner.spef
    }
    if {!$read} return
    foreach corner $corners {
        read_spef -corner $corner $flow_dir/${stage}_$corner.spef
    }
}

# Both modes at the slow and fast corners, as sign-off times them. The
# scenes stand before the constraints are read, since the port budgets of
# each mode count from its mean clock arrival.
proc load_scenes {name} {
    global flow_dir corner_lib sram_lib func_sdc shift_sdc
    foreach corner {slow fast} { read_liberty $corner_lib($corner) }
    read_liberty $sram_lib
    read_db $flow_dir/$name.odb
    foreach mode {func shift} { set_mode $mode }
    foreach mode {func shift} {
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty [list $corner_lib($corner) $sram_lib]
        }
    }
    read_scene_constraints
    read_layout_settings

    # Signals route on met1 to met4; met5 belongs to the top
    set_routing_layers -signal met1-met4 -clock met3-met4
}

# Sign-off's shift mode holds scan_en and test_mode by case analysis, and
# the timer then computes no slew on their trees, which sign-off reads all
# the same (530 scan flops up to 2.3 ns in run 51). The flow's shift mode
# therefore lets both move, so that repair builds and keeps their trees.
proc read_scene_constraints {} {
    global func_sdc shift_sdc
    read_sdc -mode func $func_sdc
    read_sdc -mode shift $shift_sdc
    set_mode shift
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_mode func
}

# Extracted wires of the slow and fast corners for the scenes of both modes
proc extract_scenes {stage} {
    global flow_dir
    extract_corners $stage {slow fast} 0
    foreach mode {func shift} {
        foreach corner {slow fast} {
            read_spef -corner ${mode}_$corner $flow_dir/${stage}_$corner.spef
        }
    }
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

proc sram_instances {} {
    global plan
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $plan(macro_master)} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

# The face of a placed macro on which a pin lies, by the nearest edge
proc pin_face {macro pin} {
    set box [$macro getBBox]
    set shape [[$macro findITerm $pin] getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set distance [dict create \
        west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    return [lindex [lsort -stride 2 -index 1 -real $distance] 0]
}

# Instance name without the escapes that the netlist's brackets get
proc plain_name {inst} {
    return [string map {\\[ [ \\] ]} [$inst getName]]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# The wrapper's read register: the flops named read_data under the same
# wrapper instance as the macro, keyed by bit.
proc read_registers {macro} {
    set wrapper [string range [plain_name $macro] 0 [string last . [plain_name $macro]]]
    set found [dict create]
    foreach inst [[block] getInsts] {
        set name [plain_name $inst]
        if {[string first $wrapper $name] != 0} continue
        if {![regexp {\.read_data\[(\d+)\]} [string range $name [string length $wrapper]-1 end] -> bit]} continue
        if {![[$inst getMaster] isSequential]} continue
        dict set found $bit $inst
    }
    return $found
}

# Clock port that reaches a register, through buffers, inverters and
# clock gates; empty for one that no port reaches.
proc clock_source {inst} {
    set pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK CLK_N GATE_N}} {
            set pin $iterm
            break
        }
    }
    if {$pin eq ""} { return "" }
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set pin ""
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] in {A CLK}} { set pin $iterm }
        }
        if {$pin eq ""} { return "" }
    }
    return ""
}

# Scan twin of a flop master, by the kit's naming (dfxtp_2 to sdfxtp_2);
# empty where the kit has none.
proc scan_twin {master_name} {
    if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+_\d+)$} $master_name -> prefix base]} { return "" }
    set twin [[ord::get_db] findMaster ${prefix}s$base]
    if {$twin eq "NULL"} { return "" }
    return $twin
}
