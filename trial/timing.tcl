# ============================================================================
# timing.tcl
# Trial block-interface timing at one corner
# ============================================================================

source trial/views.tcl

read_physical_views
read_timing_views
read_db $trial_dir/4_route.odb
set ::clock_tree_built 1
read_sdc trial/clew_dms_trial.sdc

# The block's flow scales extracted capacitance by 1.12 at the slow corner
# and by 0.88 at the fast one, and the trial takes the same factors.
set capacitance_scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
set spef $trial_dir/clew_dms_trial.spef
if {![file exists $spef]} {
    give_up "missing $spef"
}
set handle [open $spef r]
set text [read $handle]
close $handle
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance_scale PF" text] != 1} {
    give_up "$spef has no *C_UNIT 1 PF line to scale"
}
set scaled $trial_dir/clew_dms_trial_$corner.spef
set handle [open $scaled w]
puts -nonewline $handle $text
close $handle
read_spef $scaled

# Drivers without parasitics, leaving out the dummy clock loads whose
# outputs drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> pin]} continue
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend unannotated $pin
    }
}
set results [list "corner $corner" "capacitance_scale $capacitance_scale"]

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# The timer takes the edge at the block's clk pin as it arrives through the
# chip tree, and the block's arcs already hold its own tree. Its clock tree
# path is the register mean that the chip flops are placed behind.
set handle [open $block_lib r]
set text [read $handle]
close $handle
if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> register_mean]} {
    give_up "$block_lib has no max_clock_tree_path on clk"
}

set block_clock [get_property [get_pins u_block/clk] arrival_max_rise]
set block_clock_early [get_property [get_pins u_block/clk] arrival_min_rise]
lappend results [format "block_clock_arrival_ns %.3f %.3f" $block_clock_early $block_clock]
lappend results [format "block_register_mean_ns %.3f" $register_mean]

set flops {}
foreach cell [get_cells -filter "ref_name == sg13g2_dfrbpq_1"] {
    lappend flops [get_full_name $cell]
}
set macro_box [[[ord::get_db_block] findInst u_block] getBBox]
set middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
foreach side {south north} {
    set arrivals {}
    foreach flop $flops {
        set y [lindex [[[ord::get_db_block] findInst $flop] getLocation] 1]
        if {($side eq "south") != ($y < $middle)} continue
        lappend arrivals [get_property [get_pins $flop/CLK] arrival_max_rise]
    }
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    lappend results [format "flop_clock_%s_ns %d %.3f %.3f %.3f" $side [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    lappend results [format "flop_clock_%s_lead_ns %.3f" $side [expr {$mean - $block_clock}]]
}

# ----------------------------------------------------------------------------
# Slack at the block's pins
# ----------------------------------------------------------------------------

set block_inputs  [get_pins -of_objects [get_cells u_block] -filter "direction == input"]
set block_outputs [get_pins -of_objects [get_cells u_block] -filter "direction == output"]

# Block pin of a path: its endpoint, or the block output that it passes
proc block_pin {path} {
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[string match u_block/* $name] && $name ne "u_block/clk"} {
            return $name
        }
    }
    return -
}

# Worst slack, its pin and the number of block pins timed
proc worst {paths} {
    set worst {}
    set pins {}
    foreach path $paths {
        set slack [get_property $path slack]
        set pin [block_pin $path]
        lappend pins $pin
        if {$worst eq {} || $slack < [lindex $worst 0]} {
            set worst [list $slack $pin]
        }
    }
    if {$worst eq {}} {
        return [list - - 0]
    }
    list [format %.3f [lindex $worst 0]] [lindex $worst 1] [llength [lsort -unique $pins]]
}

foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -to $block_inputs -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
    lappend results "${check}_to_block [worst $paths]"
    report_checks -to $block_inputs -path_delay $side -format full_clock_expanded -fields {slew cap} \
        > $trial_dir/reports/timing_${corner}_${check}_to_block.rpt

    set paths [find_timing_paths -through $block_outputs -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
    lappend results "${check}_from_block [worst $paths]"
    report_checks -through $block_outputs -path_delay $side -format full_clock_expanded -fields {slew cap} \
        > $trial_dir/reports/timing_${corner}_${check}_from_block.rpt

    lappend results [format "${check}_worst_anywhere %.3f" [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

# The view gives rst_n a hold check, which the block's own constraints
# leave out, so the data pins' worst hold is listed apart.
set data_inputs [get_pins -of_objects [get_cells u_block] -filter "direction == input && name != rst_n"]
set paths [find_timing_paths -to $data_inputs -path_delay min -group_path_count 1000 -endpoint_path_count 1]
lappend results "hold_to_block_without_rst_n [worst $paths]"
lappend results "unannotated_drivers [llength $unannotated]"
foreach pin $unannotated {
    puts "unannotated driver: $pin"
}

set handle [open $trial_dir/reports/results_timing_$corner.txt w]
puts $handle [join $results "\n"]
close $handle
puts [join $results "\n"]
