# ============================================================================
# eco.tcl
# Setup and hold repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# Extraction rewrites the router's patches in the database that it runs on,
# and the detailed router then stops on the changed wires (DRT-1010). The
# routed database is extracted in a session of its own.
file mkdir $build/eco
set ::env(EXTRACT_DB)   $build/5_2_route.odb
set ::env(EXTRACT_SPEF) $build/eco/routed.spef
exec openroad -no_init -threads $::env(NUM_THREADS) -exit $::env(FLOW_DIR)/extract.tcl \
    > $build/logs/eco_extract.log 2>@ stderr

read_db $build/5_2_route.odb

# Setup is repaired with the metal fill in the parasitics, drawn in as
# ground. The fill that the GDS stage will draw is drawn on the routed
# layout, and the extraction session above runs again with it. Without the
# fill, run r012 met setup by 0.186 ns, and with the fill as ground it
# missed by 0.122 ns. Hold, which the fill only helps, is repaired on the
# wires alone.
write_def $build/eco/routed.def
exec klayout -zz -r $::env(FLOW_DIR)/stream_gds.py -rd layout=$build/eco/routed.def -rd gds=$build/eco/routed.gds \
    > $build/logs/eco_fill.log 2>@ stderr
exec klayout -zz -r $::env(FLOW_DIR)/fill_boxes.py -rd gds=$build/eco/routed.gds -rd boxes=$build/eco/fill_boxes.txt \
    >> $build/logs/eco_fill.log 2>@ stderr
set ::env(EXTRACT_SPEF) $build/eco/routed_fill.spef
set ::env(FILL_BOXES)   $build/eco/fill_boxes.txt
exec openroad -no_init -threads $::env(NUM_THREADS) -exit $::env(FLOW_DIR)/extract.tcl \
    > $build/logs/eco_extract_fill.log 2>@ stderr
unset ::env(FILL_BOXES)

rename_nets_apart
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_layer_parasitics
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbpq_2 sg13g2_antennanp}

set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Worst slack and total negative slack of one corner, in ns
proc corner_slack {corner} {
    set scene [sta::find_scene $corner]
    return [format "setup %.3f tns %.3f hold %.3f tns %.3f" \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# The fanout count crashes the timer in this release (CheckFanouts::check),
# so the report counts slew and capacitance only.
proc electrical_violations {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ----------------------------------------------------------------------------
# Extracted timing before the ECO
# ----------------------------------------------------------------------------

# The slow corner, where setup binds, takes the parasitics with the fill,
# and the typical and fast corners those of the wires alone. Each is scaled
# as read_corner_parasitics scales it.
set summary [open $build/reports/eco_summary.txt w]
dict for {corner scale} $capacitance_scale {
    set spef [expr {$corner eq "slow" ? "$build/eco/routed_fill.spef" : "$build/eco/routed.spef"}]
    set handle [open $spef r]
    set text [read $handle]
    close $handle
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
        error "eco: $spef has no *C_UNIT 1 PF line to scale"
    }
    set handle [open $build/eco/routed_$corner.spef w]
    puts -nonewline $handle $text
    close $handle
    read_spef -corner $corner $build/eco/routed_$corner.spef
}
foreach corner {slow typ fast} {
    puts $summary [format "before  %-5s %s" $corner [corner_slack $corner]]
}
puts $summary [format "before  electrical slew %d capacitance %d" {*}[electrical_violations]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells of the routed layout stay where they are. Only the cells that the
# repair adds or resizes are legalized, so the wires of every other net
# keep their shapes.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The resizer times the nets that it creates on the routed database with a
# wire-load model (EST-0027), and on run r003 its electrical repair put an
# sg13g2_buf_1 on a channel net that cost 0.13 ns of setup. Setup is
# therefore repaired here by sizing and pin swaps alone, which create no net
# and keep the extracted wires of every net; slew and capacitance are
# repaired at global routing. On run r008 one path missed setup by 0.117 ns
# at the slow corner on extracted wires, through single-strength gates that
# drive 40 to 64 fF of wire, which sizing mends. The incremental routing may
# end congested from the start: on run r046 the hold repair put over 150
# buffers by the SRAM inputs, and the router's update inside the repair
# stopped on congestion (GRT-0232). The changed nets are routed again below.
global_route -start_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Capture chains
# ----------------------------------------------------------------------------

# The tree stage aims each SRAM's capture chain on placement estimates, and
# the routed offsets came out up to 0.32 ns above the aim, over the bound of
# 1.10 ns (run r042). So each chain whose offset on the extracted wires
# exceeds 1.05 ns at the slow corner loses the buffer next to its gate, one
# at a time, as long as the offset stays above 0.75 ns. The 0.05 ns margins
# cover the rerouted nets and the fill, which this corner includes. The
# gate's net is routed again with the repair's cells below.
set trim_ceiling 0.05
set trim_high    [expr {1.10 - $trim_ceiling}]
set trim_low     [expr {0.70 + $trim_ceiling}]
set trimmed_nets {}
set trim_report [open $build/reports/eco_capture_trim.txt w]
foreach role {raw0 raw1 raw2 raw3 green0 green1 cdiff0 cdiff1} {
    set gate [$block findInst u_$role.u_capture_gate.u_cell]
    if {$gate eq "NULL"} {
        error "eco: no capture gate u_$role.u_capture_gate.u_cell"
    }
    set net    [[$gate findITerm GCLK] getNet]
    set offset [capture_offset $role]
    puts $trim_report [format "u_%-7s  routed offset %.3f ns" $role $offset]
    while {$offset > $trim_high} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set buffer [[lindex $loads 0] getInst]
        set name   [$buffer getName]
        if {![string match capture_delay_* $name]} break
        set delay [expr {[clock_arrival $name/X] - [clock_arrival $name/A]}]
        if {$offset - $delay < $trim_low} break
        set branch [[$buffer findITerm X] getNet]
        foreach iterm [$branch getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbInst_destroy $buffer
        if {[$branch getWire] ne "NULL"} {
            odb::dbWire_destroy [$branch getWire]
        }
        odb::dbNet_destroy $branch
        set offset [expr {$offset - $delay}]
        puts $trim_report [format "u_%-7s  %s taken out, %.3f ns, offset about %.3f ns" \
            $role $name $delay $offset]
        lappend trimmed_nets $net
    }
    if {$offset > $trim_high} {
        puts $trim_report [format "u_%-7s  still over %.2f ns" $role $trim_high]
    }
}
close $trim_report
puts [exec cat $build/reports/eco_capture_trim.txt]

source $::env(FLOW_DIR)/clock_balance.tcl

# The routed database after the trim and the clock balance, under the new
# net names, which sign-off's frozen check compares the result with
write_db $build/eco/start.odb

# The specification's setup margin at the slow corner, and hold margin at the
# fast corner. The port budgets count from a reference register that each
# timer picks at the register mean of its own parasitics, and on run r029 a
# scan input path that this repair left at +0.050 ns read -0.006 ns in
# sign-off, so hold is repaired to 0.10 ns.
set setup_margin 0.05
set hold_margin  0.10

# Rows of the core, for the in-place test below
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# True if a resized cell still fits at its origin: inside one row, and over
# no other cell. The fillers are removed, so their sites are free.
proc fits_in_place {block inst row_boxes} {
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set in_row 0
    foreach row $row_boxes {
        lassign $row rx0 ry0 rx1 ry1
        if {$x0 >= $rx0 && $x1 <= $rx1 && $y0 >= $ry0 && $y1 <= $ry1} {
            set in_row 1
            break
        }
    }
    if {!$in_row} {
        return 0
    }
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox xMin] < $x1 && $x0 < [$obox xMax] && [$obox yMin] < $y1 && $y0 < [$obox yMax]} {
            return 0
        }
    }
    return 1
}

# Sign-off's frozen check holds every cell of the routed layout to its place,
# so a cell is sized up only where the larger cell fits at its origin. On run
# r009 the two cells that setup repair sized were legalized 13 and 19 um away.
# A resize that does not fit is taken back, the cell is kept from the next
# round, and the repair runs again.
set kept_back {}
for {set round 1} {$round <= 5} {incr round} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -verbose
    set reverted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} continue
        set old [dict get $masters $name]
        if {$old eq [[$inst getMaster] getName]} continue
        if {[fits_in_place $block $inst $row_boxes]} continue
        set new [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $old]
        $inst setDoNotTouch 1
        lappend kept_back $inst
        incr reverted
        puts "eco: $name kept at $old, since $new does not fit at its origin"
    }
    if {$reverted == 0} break
}
foreach inst $kept_back {
    $inst setDoNotTouch 0
}

# Slew and capacitance that routing took over a limit are mended at the
# net's driver. Global routing's repair works on estimates. On run r046 two
# memory-test inputs of the cdiff SRAMs, driven by one sg13g2_buf_2, slewed
# at 0.627 ns against 0.595 ns, and on run r047 the capture register
# u_raw1.rdata[23] drove 312.5 fF against 300 fF. A buffer is sized up one
# step where the larger cell fits at its origin. Any other driver gets an
# sg13g2_buf_4 beside it that takes over its loads, which the hold repair
# below legalizes.
set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set electrical_report [open $build/reports/eco_electrical_repair.txt w]
set inserted 0

proc electrical_violators {} {
    sta::with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
            lappend pins $pin_name
        }
    }
    return $pins
}

proc buffer_loads {block net name} {
    set driver [[$net getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
}

set buffered [dict create]
for {set round 1} {$round <= 4} {incr round} {
    set violators [electrical_violators]
    if {[llength $violators] == 0} break
    set mended [dict create]
    foreach pin_name $violators {
        set pin   [get_pins $pin_name]
        set net   [[sta::sta_to_db_pin $pin] getNet]
        set iterm [$net getFirstOutput]
        if {$iterm eq "NULL"} {
            puts $electrical_report "round $round  $pin_name: net [$net getName] has no driving cell"
            continue
        }
        set driver [$iterm getInst]
        set name   [$driver getName]
        if {[dict exists $mended $name]} continue
        if {[dict exists $buffered $name]} {
            puts $electrical_report "round $round  $pin_name: $name already hands its loads to a buffer"
            continue
        }
        set old  [[$driver getMaster] getName]
        set slew [get_property $pin slew_max]
        if {[dict exists $larger $old]} {
            set new [dict get $larger $old]
            $driver swapMaster [[ord::get_db] findMaster $new]
            if {[fits_in_place $block $driver $row_boxes]} {
                puts $electrical_report [format "round %d  %s (slew %.3f ns): %s sized from %s to %s" \
                    $round $pin_name $slew $name $old $new]
                dict set mended $name $new
                continue
            }
            $driver swapMaster [[ord::get_db] findMaster $old]
        }
        incr inserted
        buffer_loads $block $net eco_electrical_buffer_$inserted
        puts $electrical_report [format "round %d  %s (slew %.3f ns): loads of %s (%s) moved behind eco_electrical_buffer_%d" \
            $round $pin_name $slew $name $old $inserted]
        dict set mended $name buffer
        dict set buffered $name 1
    }
    if {[dict size $mended] == 0} break
}
# The timer keeps the routed parasitics of a net whose loads moved behind a
# new buffer, so such a driver can still read as over its limit here until
# the nets are routed and extracted again.
set violators [electrical_violators]
puts $electrical_report "violations left on the routed parasitics: [llength $violators] $violators"
close $electrical_report
puts [exec cat $build/reports/eco_electrical_repair.txt]

# Only the new cells are legalized: every cell of the routed layout, resized
# or not, is locked in place meanwhile. Hold repair legalizes as it goes, and
# with the cells of the routed layout left unlocked it moved 41 of them by up
# to 6 um (run r024), which sign-off's frozen check refuses.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
repair_timing -hold -hold_margin $hold_margin -verbose

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Into the sites that closure left free, after every repair, fixed, tied and
# kept from later changes (Clew-DMS demosaic engine, section 11). Their tie
# nets are new and are routed with the repaired nets below.
source $::env(FLOW_DIR)/spares.tcl
check_placement -verbose

# Nets on a new or resized cell lose their wires and are routed again
set rerouted [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
foreach net $trimmed_nets {
    dict set rerouted [$net getName] $net
}
foreach name $balance_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set rerouted $name $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
# The incremental pass sees the routed layout's full usage. On run r008 it
# ended with overflow (GRT-0116) on the guides of the 35 changed cells'
# nets and stopped the stage, so it is allowed to end congested: only those
# nets are routed again, the detailed router resolves them on the tracks
# left, and sign-off's routing and drc checks judge the result.
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------

set route_args [list \
    -output_drc $build/reports/eco_drc.rpt \
    -output_maze $build/logs/eco_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1]
detailed_route {*}$route_args

# Two rounds left one net over the ratio by 3% after the spares took free
# sites (sram_bist_bm[3], run r036), so the repair runs until the check is
# clean, four rounds at most.
for {set round 1} {$round <= 4} {incr round} {
    if {[check_antennas -report_file $build/reports/eco_antennas_$round.txt] == 0} break
    remove_fillers
    # The diodes' nets are routed again globally on the same usage as the
    # incremental pass above, so they too may end congested: without the
    # flag their guides are marked congested and the detailed router stops
    # on them (DRT-0352, run r008).
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/eco_antennas.txt
if {![design_is_routed]} {
    error "eco: some nets are not routed"
}
write_db $build/5_3_eco.odb

# ----------------------------------------------------------------------------
# Extracted timing after the ECO
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/eco.spef
read_corner_parasitics $build/eco/eco.spef

foreach corner {slow typ fast} {
    puts $summary [format "after   %-5s %s" $corner [corner_slack $corner]]
}
puts $summary [format "after   electrical slew %d capacitance %d" {*}[electrical_violations]]
puts $summary [format "cells   changed %d, nets rerouted %d" [llength $changed] [dict size $rerouted]]
close $summary
puts [exec cat $build/reports/eco_summary.txt]

report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    > $build/reports/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build/reports/eco_electrical.txt
