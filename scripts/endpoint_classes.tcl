# ============================================================================
# endpoint_classes.tcl
# Setup endpoints of the functional mode at the slow corner, by path class
# ============================================================================

# openroad -exit scripts/endpoint_classes.tcl
#   TIMING_DB   routed database
#   SPEF        its extraction at the slow corner, as sign-off writes it
#   REPORT      table to write
#   SLACK_MAX   endpoints at or below this slack are counted (default 0)
#   FUNC_PERIOD_NS  the grade's period, read by the functional SDC
#
# Each endpoint is counted once, by its worst path, in the first class that
# matches (Clew-DMS demosaic engine, section 12.1):
#   sram_read      launched at an SRAM's A_CLK
#   out_ready      from the out_ready pin
#   gate_enable    ending at a clock gate's enable
#   vote_loop      from and to the direction unit's vote registers
#   port           from an input pin or to an output pin
#   register       every other register to register path
# The memory-test read has no arc in the SRAM view and is timed by
# scripts/bist_read_timing.tcl.

set timing_db $::env(TIMING_DB)
set spef      $::env(SPEF)
set report    $::env(REPORT)
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram      RM_IHPSG13_1P_512x64_c2_bm_bist

foreach file [list $timing_db $spef] {
    if {![file exists $file]} {
        puts "FAIL: endpoint classes: $file is missing"
        exit 1
    }
}

# The A_DOUT capacitance limit is mended as the flow mends it (setup.tcl)
set work [file dirname $report]
file mkdir $work
set handle [open $platform/lib/${sram}_slow_1p08V_125C.lib r]
set text [read $handle]
close $handle
regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text
set view $work/${sram}_slow_1p08V_125C.lib
set handle [open $view w]
puts -nonewline $handle $text
close $handle

define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $view
read_db $timing_db
# The parasitics come first, since the port budgets count from the register
# mean that the SDC reads from the annotated tree
read_spef -corner slow $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/interfaces.sdc
set period [get_property [get_clocks clk] period]

proc classify {start end} {
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    set start_port [expr {[get_property $start is_port]}]
    set end_port   [expr {[get_property $end is_port]}]
    if {!$start_port} {
        set start_cell [get_property [get_cells -of_objects $start] ref_name]
        if {[string match RM_IHPSG13_* $start_cell]} {
            return sram_read
        }
    }
    if {$start_port && $start_name eq "out_ready"} {
        return out_ready
    }
    if {!$end_port} {
        set end_cell [get_property [get_cells -of_objects $end] ref_name]
        if {[string match sg13g2_*lgcp* $end_cell]} {
            return gate_enable
        }
        if {!$start_port && [string match u_direction.dir_out* $end_name] \
                && [regexp {^u_direction\.(vote|fixed|dir_out)} $start_name]} {
            return vote_loop
        }
    }
    if {$start_port || $end_port} {
        return port
    }
    return register
}

set classes {sram_read out_ready gate_enable vote_loop port register}
foreach class $classes {
    set count($class) 0
    set worst($class) ""
    set example($class) ""
}
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max]
foreach path $ends {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set class [classify $start $end]
    incr count($class)
    if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
        set example($class) "[get_full_name $start] -> [get_full_name $end]"
        set pins($class) [list $start $end]
    }
}

set handle [open $report w]
puts $handle [format "Setup endpoints at or below %.3f ns, func mode, slow corner, period %.3f ns" $slack_max $period]
puts $handle "database $timing_db"
puts $handle "parasitics $spef"
puts $handle [format "%-12s %7s %10s  %s" class count worst_ns "worst path"]
set total 0
foreach class $classes {
    set value [expr {$worst($class) eq "" ? "-" : [format %.3f $worst($class)]}]
    puts $handle [format "%-12s %7d %10s  %s" $class $count($class) $value $example($class)]
    incr total $count($class)
}
puts $handle [format "%-12s %7d" total $total]
close $handle
puts [exec cat $report]

# The worst path of each class in full, beside the table
set paths_report [file rootname $report]_paths.txt
file delete $paths_report
foreach class $classes {
    if {![info exists pins($class)]} continue
    lassign $pins($class) start end
    set handle [open $paths_report a]
    puts $handle "=== $class"
    close $handle
    report_checks -from $start -to $end -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
        -digits 3 >> $paths_report
}
puts "PASS: endpoint classes of $total endpoints written to $report"
