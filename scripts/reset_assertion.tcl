# ============================================================================
# reset_assertion.tcl
# Assertion of rst_n to reset pins and outputs
# ============================================================================

# openroad -exit scripts/reset_assertion.tcl
#   CORNER    slow, typ or fast
#   TIMING_DB routed database
#   SPEF_DIR  extracted parasitics, one CELL_VIEW.spef each (sign-off's), or
#   SPEF      one nominal extraction scaled to the corner (the flow's)
#   WORK_DIR  folder of the reports
#   FAULT     no_clear_arcs: leave the registers' clear arcs untimed
#             slow_cells: every cell three times slower
#   FUNC_PERIOD_NS  the grade's period, read by the functional SDC

set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set database $::env(TIMING_DB)
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set work     [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/own_checks/reset_assertion"}]
set fault    [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $work

proc give_up {message} {
    puts "FAIL: reset assertion: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Views, parasitics and constraints
# ----------------------------------------------------------------------------

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set views {
    slow  slow_1p08V_125C  slow_1p08V_125C  1.12
    typ   typ_1p20V_25C    typ_1p20V_25C    1.00
    fast  fast_1p32V_m40C  fast_1p32V_m55C  0.88
}
set cell_view ""
foreach {name cells sram scale} $views {
    if {$name eq $corner} {
        set cell_view $cells
        set sram_view $sram
        set capacitance_scale $scale
    }
}
if {$cell_view eq ""} {
    give_up "unknown corner $corner"
}
if {![file exists $database]} {
    give_up "missing database $database"
}

read_db $database
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_view.lib

# Sign-off's parasitics are per corner; the flow's nominal extraction is
# scaled as the flow scales it
if {$spef_dir ne ""} {
    set parasitics $spef_dir/$cell_view.spef
    if {![file exists $parasitics]} {
        give_up "missing parasitics $parasitics"
    }
} elseif {$spef ne ""} {
    if {![file exists $spef]} {
        give_up "missing parasitics $spef"
    }
    set handle [open $spef r]
    set text [read $handle]
    close $handle
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance_scale PF" text] != 1} {
        give_up "$spef has no *C_UNIT 1 PF line to scale"
    }
    set parasitics $work/[file rootname [file tail $spef]]_$corner.spef
    set handle [open $parasitics w]
    puts -nonewline $handle $text
    close $handle
} else {
    give_up "neither SPEF_DIR nor SPEF is set"
}
read_spef $parasitics

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/interfaces.sdc
set period [get_property [get_clocks clk] period]

# OpenSTA leaves the clear and preset arcs of registers untimed by default,
# so the assertion would end at the synchronizer's reset pins.
sta::set_recovery_removal_checks_enabled 1
if {$fault ne "no_clear_arcs"} {
    sta::set_preset_clr_arcs_enabled 1
}

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# Every register's asynchronous reset pin but the spare cells', whose resets
# are tied off (Clew-DMS demosaic engine, section 11)
set reset_pins {}
foreach inst [get_cells *] {
    if {[string match spare* [get_full_name $inst]]} continue
    foreach pin [get_pins -quiet [get_full_name $inst]/RESET_B] {
        lappend reset_pins $pin
    }
    foreach pin [get_pins -quiet [get_full_name $inst]/SET_B] {
        lappend reset_pins $pin
    }
}
if {[llength $reset_pins] < 1000} {
    give_up "only [llength $reset_pins] reset pins found"
}

if {$fault eq "slow_cells"} {
    set_timing_derate -late -cell_delay 3.0
}

# The bound of half a period from interfaces.sdc, counted without clock
# latency, at each reset pin. A path search drops the exception from rst_n
# where a path passes a clear arc, so the latest falling arrival is read at
# each pin instead, with the synchronizer's clock arcs taken out so that
# only the assertion reaches the reset tree.
set_disable_timing -from CLK -to Q [get_cells -of_objects [get_pins {u_reset_sync.stages*/CLK}]]
sta::worst_slack_cmd max
set pin_bound [expr {0.5 * $period}]

proc latest_fall {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator fall max]
    while {[$paths has_next]} {
        set time [expr {[[$paths next] arrival] * 1e9}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

set reached     [dict create]
set worst_slack ""
set worst_pin   ""
set late        {}
set handle [open $work/reset_pins_$corner.txt w]
puts $handle [format "%-60s %9s %9s" "reset pin" "arrival" "slack"]
foreach pin $reset_pins {
    set arrival [latest_fall $pin]
    if {$arrival eq ""} continue
    set name  [get_full_name $pin]
    set slack [expr {$pin_bound - $arrival}]
    dict set reached $name $arrival
    puts $handle [format "%-60s %9.3f %9.3f" $name $arrival $slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_pin   $name
    }
    if {$slack < 0} {
        lappend late $name
    }
}
close $handle
set missing {}
foreach pin $reset_pins {
    if {![dict exists $reached [get_full_name $pin]]} {
        lappend missing [get_full_name $pin]
    }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Every output is at its reset value within one period of rst_n at the pin
# (Clew-DMS integration notes, section 4.3). The arrival is read from the
# path, since the port's output delay belongs to the clocked paths.
proc end_arrival {path} {
    return [get_property [lindex [get_property $path points] end] arrival]
}

set outputs      [get_ports -quiet * -filter "direction == output"]
set output_bound $period
set arrivals     [dict create]
set paths [find_timing_paths -from [get_ports rst_n] -to $outputs -path_delay max -unconstrained \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
    set name    [get_full_name [get_property $path endpoint]]
    set arrival [end_arrival $path]
    if {![dict exists $arrivals $name] || $arrival > [dict get $arrivals $name]} {
        dict set arrivals $name $arrival
    }
}
set worst_output ""
set worst_port   ""
set unreached    {}
set slow_outputs {}
set handle [open $work/outputs_$corner.txt w]
puts $handle [format "%-24s %9s %9s" "output" "arrival" "bound"]
foreach port $outputs {
    set name [get_full_name $port]
    if {![dict exists $arrivals $name]} {
        lappend unreached $name
        continue
    }
    set arrival [dict get $arrivals $name]
    puts $handle [format "%-24s %9.3f %9.3f" $name $arrival $output_bound]
    if {$worst_output eq "" || $arrival > $worst_output} {
        set worst_output $arrival
        set worst_port   $name
    }
    if {$arrival > $output_bound} {
        lappend slow_outputs $name
    }
}
close $handle

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed 0
if {[llength $missing] > 0} {
    puts "FAIL: reset assertion at $corner: [llength $missing] of [llength $reset_pins] reset pins have no path from rst_n, such as [lindex $missing 0]"
    set failed 1
}
if {[llength $late] > 0} {
    puts "FAIL: reset assertion at $corner: [llength $late] reset pins late, worst $worst_pin at [format %.3f $worst_slack] ns"
    set failed 1
}
if {[llength $unreached] > 0} {
    puts "FAIL: reset assertion at $corner: [llength $unreached] outputs have no path from rst_n, such as [lindex $unreached 0]"
    set failed 1
}
if {[llength $slow_outputs] > 0} {
    puts "FAIL: reset assertion at $corner: [llength $slow_outputs] outputs over [format %.3f $output_bound] ns, worst $worst_port at [format %.3f $worst_output] ns"
    set failed 1
}
if {$failed} {
    exit 1
}
puts [format "PASS: reset assertion at %s, period %.3f ns: %d reset pins, worst slack %.3f ns at %s against %.3f ns; %d outputs, latest %.3f ns at %s against %.3f ns (%s)" \
    $corner $period [llength $reset_pins] $worst_slack $worst_pin $pin_bound \
    [llength [get_ports -quiet * -filter "direction == output"]] $worst_output $worst_port $output_bound $parasitics]
