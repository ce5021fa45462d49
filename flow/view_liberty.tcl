# ============================================================================
# view_liberty.tcl
# Liberty timing view of the block at one corner
# ============================================================================

# openroad -exit flow/view_liberty.tcl
#   CORNER       slow, typ or fast
#   VIEW_SOURCE  folder of final.odb and final_CORNER.spef
#   VIEWS_DIR    hand-off folder; the view is written to its lib/
#   VIEW_WORK    run-time constraints and the raw model

set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set source    [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "build/clew_dms"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/clew_dms/views"}]
set work      [expr {[info exists ::env(VIEW_WORK)] ? $::env(VIEW_WORK) : "build/clew_dms/view_work"}]
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram      RM_IHPSG13_1P_512x64_c2_bm_bist

file mkdir $work $views_dir/lib

# ----------------------------------------------------------------------------
# Corner views
# ----------------------------------------------------------------------------

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set corner_views {
    slow  slow_1p08V_125C  slow_1p08V_125C
    typ   typ_1p20V_25C    typ_1p20V_25C
    fast  fast_1p32V_m40C  fast_1p32V_m55C
}
set cell_view ""
foreach {name cells memory} $corner_views {
    if {$name eq $corner} {
        set cell_view $cells
        set sram_view $memory
    }
}
if {$cell_view eq ""} {
    error "view_liberty: unknown corner $corner"
}
set database $source/final.odb
set spef     $source/final_$corner.spef
foreach input [list $database $spef] {
    if {![file exists $input]} {
        error "view_liberty: missing $input"
    }
}

# Run-time copy of the SRAM view with the A_DOUT limit that its tables reach,
# as the flow and sign-off read it.
set handle [open $platform/lib/${sram}_$sram_view.lib r]
set text [read $handle]
close $handle
if {[regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text] == 0} {
    error "view_liberty: $sram $sram_view view no longer has the A_DOUT limit that the flow mends"
}
set sram_lib $work/${sram}_$sram_view.lib
set handle [open $sram_lib w]
puts -nonewline $handle $text
close $handle

define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_view.lib
read_liberty -corner $corner $sram_lib
read_db $database
read_spef -corner $corner $spef

# ----------------------------------------------------------------------------
# Model constraints
# ----------------------------------------------------------------------------

# The clock of func.sdc, with the lines that pick its period, and the
# environment of interfaces.sdc, without port
# budgets, exceptions, uncertainty or case analysis. The test pins stay free,
# so that test_mode and scan_en get arcs, and the model holds the paths of
# both modes. The clock port gets no driving cell, because the model would
# count its delay into every arc. The output load is left out too: the model
# sets its own table loads, and a load set after the parasitics are read
# skews those tables (by 25 ps at slow on the layout of run r003).
set dropped {set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
             set_multicycle_path set_case_analysis set_clock_uncertainty set_load}
set lines {}
foreach file {constraints/func.sdc constraints/interfaces.sdc} {
    set handle [open $file r]
    foreach line [split [read $handle] "\n"] {
        set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
        if {$command in $dropped} continue
        if {$file eq "constraints/func.sdc" && $command ni {"" "#" create_clock if set "\}"}} continue
        lappend lines $line
    }
    close $handle
}
set text [join $lines "\n"]
if {[regsub {(set_driving_cell[^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text] != 1} {
    error "view_liberty: interfaces.sdc no longer sets one driving cell on all inputs"
}
set model_sdc $work/model_$corner.sdc
set handle [open $model_sdc w]
puts $handle $text
close $handle

set ::clock_tree_built 1
read_sdc $model_sdc
set period [get_property [get_clocks clk] period]

# The port budgets count from the mean clock arrival at the registers, which
# the view gives as the clock tree path of its clock pin. The top's tree
# builder balances the pin by that figure.
set reference [mean_clock_arrival clk]
puts [format "view_liberty: mean register clock arrival %.4f ns at %s" $reference $cell_view]

# ----------------------------------------------------------------------------
# Raw model
# ----------------------------------------------------------------------------

set library clew_dms_$cell_view
set raw_lib $work/$library.raw.lib
write_timing_model -scene $corner -library_name $library -cell_name clew_dms $raw_lib

# ----------------------------------------------------------------------------
# Derated check margins
# ----------------------------------------------------------------------------

# write_timing_model sets the derates aside, so its setup and hold margins
# leave out the 5% OCV inside the block. They are measured again here with the
# derates in, from every input edge to all its endpoints, and once more
# without them to hold the measurement to the model's own margins. A top
# derates the clock-to-output arcs itself, so those stay nominal.
proc check_margins {inputs period} {
    set margins [dict create]
    foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach side {max min} {
                set slacks {}
                foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] {
                    lappend slacks [get_property $end slack]
                }
                if {[llength $slacks] == 0} continue
                set slack [tcl::mathfunc::min {*}$slacks]
                set check [expr {$side eq "max" ? "setup_rising" : "hold_rising"}]
                dict set margins $name $check $edge [expr {$side eq "max" ? $period - $slack : -$slack}]
            }
        }
    }
    return $margins
}

set inputs [all_inputs -no_clocks]
set_input_delay 0.0 -clock clk $inputs
set margins [check_margins $inputs $period]
unset_timing_derate
set nominal [check_margins $inputs $period]

# ----------------------------------------------------------------------------
# Hand-off view
# ----------------------------------------------------------------------------

set block    [ord::get_db_block]
set die      [$block getDieArea]
set dbu      [$block getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
set supplies [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supplies [$bterm getName] [$bterm getSigType]
    }
}

set handle [open $raw_lib r]
set raw_lines [split [read $handle] "\n"]
close $handle

set out       {}
set pin       ""
set type      ""
set edge      ""
set arcs      [dict create]
set replaced  0
set largest   0.0
set skip      0
foreach line $raw_lines {
    if {$skip} {
        if {[regexp {^\s*\}\s*$} $line]} {
            set skip 0
        }
        continue
    }
    if {[regexp {^(\s*)comment\s*:} $line -> indent]} {
        lappend out "${indent}comment : \"Clew-DMS block at $cell_view, written by flow/view_liberty.tcl\";"
        continue
    }

    # The model sums the cells' areas, the chip places the whole die
    if {[regexp {^(\s*)area\s*:} $line -> indent]} {
        lappend out [format "%sarea : %.3f;" $indent $die_area]
        continue
    }
    if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)} $line -> indent voltage]} {
        lappend out $line
        lappend out "${indent}voltage_map (VDD, $voltage);"
        lappend out "${indent}voltage_map (VSS, 0.0);"
        continue
    }

    # Supply pins, which the model writes as inputs
    if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent name] && [dict exists $supplies $name]} {
        set kind [expr {[dict get $supplies $name] eq "POWER" ? "primary_power" : "primary_ground"}]
        lappend out "${indent}pg_pin(\"$name\") \{"
        lappend out "${indent}  pg_type : $kind;"
        lappend out "${indent}  voltage_name : \"$name\";"
        lappend out "${indent}\}"
        set skip 1
        continue
    }

    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    }
    if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        dict lappend arcs $pin $type
    }
    if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
        lappend out $line
        continue
    }
    if {[regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge]} {
        lappend out $line
        continue
    }
    if {$edge ne "" && [regexp {^(\s*)values\("([^"]+)"\)} $line -> indent value]} {
        if {$type in {setup_rising hold_rising}} {
            if {![dict exists $margins $pin $type $edge]} {
                error "view_liberty: $pin has a $type $edge arc in the model but no path from its $edge edge"
            }
            if {abs([dict get $nominal $pin $type $edge] - $value) > 0.001} {
                error "view_liberty: $pin $type $edge margin measured at [dict get $nominal $pin $type $edge] ns without derates, the model has $value ns"
            }
            set margin [dict get $margins $pin $type $edge]
            set largest [expr {max($largest, abs($margin - $value))}]
            set line [format "%svalues(\"%.5f\");" $indent $margin]
            incr replaced
        } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
            set line [format "%svalues(\"%.5f\");" $indent $reference]
        }
        set edge ""
    }
    lappend out $line
}

# Every port must have arcs against clk
set missing {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk" || [dict exists $supplies $name]} continue
    set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    if {[get_property $port direction] eq "input"} {
        if {"setup_rising" ni $found || "hold_rising" ni $found} {
            lappend missing "$name ($found)"
        }
    } elseif {"rising_edge" ni $found} {
        lappend missing "$name ($found)"
    }
}
if {[llength $missing]} {
    error "view_liberty: [llength $missing] ports lack arcs against clk: [lrange $missing 0 9]"
}
if {[llength [dict get $arcs clk]] != 2} {
    error "view_liberty: clk has no clock tree path"
}

set view $views_dir/lib/clew_dms_$cell_view.lib
set handle [open $view w]
puts -nonewline $handle [join $out "\n"]
close $handle
puts [format "view_liberty: %d check margins derated, by up to %.4f ns; clock tree path %.4f ns" \
    $replaced $largest $reference]
puts "view_liberty: wrote $view"
