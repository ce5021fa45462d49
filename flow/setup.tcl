# ============================================================================
# setup.tcl
# Kit views, corners and shared steps of the flow
# ============================================================================

set design   $::env(DESIGN)
set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count $::env(NUM_THREADS)
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc read_physical_views {} {
    global platform sram
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/$sram.lef
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, which stops
# the resizer (RSZ-0169). The flow reads a copy under build/ with the 0.064 pF
# that the delay tables reach, and the SDC holds those pins to the same limit.
# The copy also carries the memory-test read arc below.
proc sram_view {corner} {
    global platform sram build
    set handle [open $platform/lib/${sram}_$corner.lib r]
    set text [read $handle]
    close $handle
    if {[regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text] == 0} {
        error "setup: $sram $corner view no longer has the A_DOUT limit that the flow mends"
    }
    # The view gives A_DOUT arcs from A_CLK only, so a memory-test read,
    # which A_BIST_CLK launches, would go untimed. The copy gives A_DOUT the
    # same arc from A_BIST_CLK, with the functional access time, so that the
    # tree's capture offset and every repair see both reads (Clew-DMS
    # demosaic engine, section 12.3).
    set start [string first "bus(A_DOUT)" $text]
    set arc_start [string first "timing()" $text $start]
    set arc_end [string first "\n\t\}\n\}" $text $arc_start]
    if {$start < 0 || $arc_start < 0 || $arc_end < 0} {
        error "setup: no A_DOUT timing arc found in the $sram $corner view"
    }
    set arc [string range $text $arc_start [expr {$arc_end + 2}]]
    if {[regsub {related_pin\s*:\s*"A_CLK"} $arc {related_pin   : "A_BIST_CLK"} bist_arc] != 1} {
        error "setup: the A_DOUT arc of the $sram $corner view is not related to A_CLK"
    }
    set text [string replace $text $arc_start [expr {$arc_end + 2}] "$arc\n\t   $bist_arc"]
    file mkdir $build/kit
    set handle [open $build/kit/${sram}_$corner.lib w]
    puts -nonewline $handle $text
    close $handle
    return $build/kit/${sram}_$corner.lib
}

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
define_corners slow typ fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow [sram_view slow_1p08V_125C]
read_liberty -corner typ  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ  [sram_view typ_1p20V_25C]
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast [sram_view fast_1p32V_m55C]

# On-chip variation with recovery, removal and clock-gating checks, as sign-off times
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The same files, in the same order, as the sign-off modes read.
proc read_constraints {{mode func}} {
    read_sdc constraints/$mode.sdc
    read_sdc constraints/interfaces.sdc
}

# ----------------------------------------------------------------------------
# Parasitics estimate and routing layers
# ----------------------------------------------------------------------------

# Sign-off extracts with the nominal rules and scales all capacitance by 1.12
# at the slow corner and by 0.88 at the fast one. The estimates and the
# flow's own extraction take the same factors, so that repair times the
# wires that sign-off times. With one set for every corner, the flow read
# 0.40 ns of setup slack where sign-off read 0.02.
set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}

proc set_layer_parasitics {} {
    global platform capacitance_scale
    set handle [open $platform/setRC.tcl r]
    set lines [split [read $handle] \n]
    close $handle
    set applied 0
    dict for {corner scale} $capacitance_scale {
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
            set position [lsearch -exact $arguments -capacitance]
            if {$position >= 0} {
                incr position
                lset arguments $position [expr {[lindex $arguments $position] * $scale}]
            }
            $command -corner $corner {*}$arguments
            incr applied
        }
    }
    if {$applied < 3 * 13} {
        error "setup: only $applied parasitic settings read from $platform/setRC.tcl"
    }
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Nominal extraction, and one SPEF for each corner with its capacitance scaled
proc read_corner_parasitics {spef {folder ""}} {
    global capacitance_scale
    if {$folder eq ""} {
        set folder [file dirname $spef]
    }
    set handle [open $spef r]
    set text [read $handle]
    close $handle
    dict for {corner scale} $capacitance_scale {
        set scaled $folder/[file rootname [file tail $spef]]_$corner.spef
        set copy $text
        if {[regsub -line {^\*C_UNIT 1 PF$} $copy "*C_UNIT $scale PF" copy] != 1} {
            error "setup: $spef has no *C_UNIT 1 PF line to scale"
        }
        set handle [open $scaled w]
        puts -nonewline $handle $copy
        close $handle
        read_spef -corner $corner $scaled
    }
}

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# The channel and SRAM clock repeaters share their names with the nets that
# they drive. Verilog keeps nets and instances in one name space, so Yosys
# rejects the netlist, and a SPEF node such as NET:12 then reads as a pin of
# the instance, which leaves the net without its parasitics. Each such net
# takes a suffix.
proc rename_nets_apart {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set serial 0
        while {[$block findNet "${name}_net$serial"] ne "NULL"} {
            incr serial
        }
        $net rename "${name}_net$serial"
        incr renamed
    }
    puts "$renamed nets renamed apart from their instances"
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# The sign-off SDC procedures give the clock latency of a pin's rising edge,
# midway between early and late, at each corner.
proc clock_arrival {pin {corner slow}} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    return [sta::time_sta_ui [dict get $times clk $corner]]
}

# The capture offset of an SRAM (Clew-DMS demosaic engine, section 12.3)
proc capture_offset {role} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set earliest ""
    foreach inst [$block getInsts] {
        if {![string match "u_$role.rdata*" [$inst getName]]} continue
        set time [clock_arrival [$inst getName]/CLK]
        if {$earliest eq "" || $time < $earliest} {
            set earliest $time
        }
    }
    if {$earliest eq ""} {
        error "no capture register of u_$role"
    }
    set launch [clock_arrival u_$role.u_macro/A_BIST_CLK]
    set sram [$block findInst u_$role.u_macro]
    set clock_net [[$sram findITerm A_CLK] getNet]
    if {$clock_net ne "NULL" && [$clock_net getFirstOutput] ne "NULL"} {
        set launch [expr {max($launch, [clock_arrival u_$role.u_macro/A_CLK])}]
    }
    return [expr {$earliest - $launch}]
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

proc report_stage {stage} {
    global build
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set buffers 0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match sg13g2_buf_* [$master getName]]} {
            incr buffers
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set handle [open $build/reports/${stage}_summary.txt w]
    puts $handle [format "%-28s %s" stage $stage]
    puts $handle [format "%-28s %d" cells $cells]
    puts $handle [format "%-28s %d" buffers $buffers]
    puts $handle [format "%-28s %.0f" cell_area_um2 $cell_area]
    puts $handle [format "%-28s %.0f" macro_area_um2 $macro_area]
    puts $handle [format "%-28s %.0f" core_area_um2 $core_area]
    puts $handle [format "%-28s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $handle [format "%-28s %.3f" setup_wns_ns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $handle [format "%-28s %.3f" setup_tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    close $handle
    puts [exec cat $build/reports/${stage}_summary.txt]
    report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
        -format full_clock_expanded > $build/reports/${stage}_setup_paths.txt
    report_checks -path_delay max -scenes slow -group_path_count 200 -format end \
        > $build/reports/${stage}_setup_ends.txt
}
