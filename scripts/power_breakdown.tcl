# ============================================================================
# power_breakdown.tcl
# Power of one load by group and unit
# ============================================================================

# openroad -exit scripts/power_breakdown.tcl
#   POWER_LOAD      load, idle or paced
#   POWER_REPORT    report.json of the sign-off power run of that load
#   POWER_ACTIVITY  activity file of the same run
#   SPEF_DIR        parasitics of the same run, one CORNER.spef each
#   FINAL_DB        final database
#   POWER_OUT       folder for the tables
#   FAULT           kit_sram_view: the check's own test, see below
#   ESTIMATE_DB     a database of the tree or global-route stage: its power
#                   on placement estimates of the wires, see below

package require json

set load     [expr {[info exists ::env(POWER_LOAD)] ? $::env(POWER_LOAD) : "load"}]
set run_dir  build/own_checks/power_$load
set report   [expr {[info exists ::env(POWER_REPORT)] ? $::env(POWER_REPORT) : "$run_dir/report.json"}]
set activity [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : "$run_dir/activity/activity.tcl"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$run_dir/parasitics"}]
set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "build/clew_dms/final.odb"}]
set out_dir  [expr {[info exists ::env(POWER_OUT)] ? $::env(POWER_OUT) : "build/own_checks/power_breakdown/$load"}]

# An estimate times a stage database that sign-off has not run on: the wires
# are the placement estimates of the flow (typical corner, nominal
# capacitance), and the tree cells, whose names and loads differ from the
# released layout's, take the activity that the clock port and the gate
# outputs pass on to them. Every other pin with a name of the recorded run
# takes its recorded activity. The figures are not compared with a sign-off
# run and carry the word ESTIMATE.
set estimate [expr {[info exists ::env(ESTIMATE_DB)] && $::env(ESTIMATE_DB) ne ""}]
if {$estimate} {
    set database $::env(ESTIMATE_DB)
}

# Each compared figure must agree within 0.5% or 10 uW, whichever is larger
set tolerance_pct 0.5
set tolerance_mw  0.010

proc give_up {message} {
    puts "FAIL: $message"
    exit 1
}

if {![info exists ::env(FLOW_HOME)]} {
    give_up "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach path [list $report $activity $database] {
    if {![file exists $path]} {
        give_up "missing input $path"
    }
}

# ----------------------------------------------------------------------------
# Sign-off power run
# ----------------------------------------------------------------------------

set handle [open $report r]
set text [read $handle]
close $handle
if {[catch {json::json2dict $text} signoff]} {
    give_up "$report does not read: $signoff"
}
if {![dict exists $signoff checks power status] || ![dict exists $signoff checks power items]} {
    give_up "$report holds no power check"
}
if {[dict get $signoff checks power status] ne "pass"} {
    give_up "power check of $report is [dict get $signoff checks power status]"
}
if {![dict exists $signoff figures]} {
    give_up "$report holds no figures"
}
set figures [dict get $signoff figures]
foreach name {power_mw macro_power_mw pad_power_mw clock_power_mw sequential_power_mw combinational_power_mw} {
    if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
        give_up "$report has no figure $name"
    }
}
if {[dict get $figures pad_power_mw] != 0} {
    give_up "$report has [dict get $figures pad_power_mw] mW of pads, which this block does not hold"
}

# The run names its workload, mode and corner in its total item
set workload ""
foreach item [dict get $signoff checks power items] {
    if {[dict exists $item name] && [dict get $item name] eq "total"} {
        regexp {on the run (\S+), mode (\S+), corner (\S+)$} [dict get $item text] -> workload mode corner
    }
}
if {$workload eq ""} {
    give_up "$report names no workload, mode and corner"
}
if {$mode ne "func"} {
    give_up "$report was run in mode $mode, not func"
}

# The database must be the one that the run read
set digest [lindex [exec sha256sum $database] 0]
set matched 0
if {[dict exists $signoff inputs]} {
    dict for {path hash} [dict get $signoff inputs] {
        if {[string match *.odb $path] && $hash eq $digest} {
            set matched 1
        }
    }
}
if {!$matched && !$estimate} {
    give_up "$database is not the database of $report"
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

set cell_lib $platform/lib/sg13g2_stdcell_$corner.lib
set sram_lib $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$corner.lib
set spef     $spef_dir/$corner.spef
foreach path [concat [list $cell_lib $sram_lib] [expr {$estimate ? {} : [list $spef]}]] {
    if {![file exists $path]} {
        give_up "missing input $path"
    }
}

# OpenSTA propagates activity only through combinational arcs. The SRAM view
# has no sequential group, so its clock-to-read-data arc (rising_edge) is
# never crossed: the read-data pins, the repeaters on their wires and the
# capture registers' data pins would keep no activity, and the recorded
# activity on them would not be applied. The session reads a run-time copy
# of the view, written into the output folder, with that one arc read as
# combinational, which is how the sign-off power run reads the SRAM too.
set handle [open $sram_lib r]
set text [read $handle]
close $handle
set dout [string first "bus(A_DOUT)" $text]
if {$dout < 0 || [regexp -all {timing_type\s*:\s*rising_edge\s*;} $text] != 1} {
    give_up "$sram_lib has not exactly one rising_edge arc, on bus A_DOUT"
}
set head [string range $text 0 [expr {$dout - 1}]]
set tail [string range $text $dout end]
if {[regsub {timing_type\s*:\s*rising_edge\s*;} $tail {timing_type : combinational ;} tail] != 1} {
    give_up "$sram_lib has no rising_edge arc on bus A_DOUT"
}
file mkdir $out_dir
set sram_power_lib $out_dir/[file rootname [file tail $sram_lib]]_read_combinational.lib
set handle [open $sram_power_lib w]
puts -nonewline $handle "$head$tail"
close $handle

read_db $database
read_liberty $cell_lib
# FAULT=kit_sram_view reads the kit's view as it is, for the check's own test
if {[info exists ::env(FAULT)] && $::env(FAULT) eq "kit_sram_view"} {
    read_liberty $sram_lib
} else {
    read_liberty $sram_power_lib
}
if {$estimate} {
    # The flow's layer settings at the typical corner, as its stages estimate
    set handle [open $platform/setRC.tcl r]
    set applied 0
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
            $command {*}$arguments
            incr applied
        }
    }
    close $handle
    if {$applied < 13} {
        give_up "only $applied parasitic settings read from $platform/setRC.tcl"
    }
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    estimate_parasitics -placement
    set spef "placement estimates"
} elseif {[catch {read_spef $spef} message]} {
    give_up "$spef does not read: $message"
}
# The session defines no clock. With the clock of the SDC, OpenSTA gives
# the clock's own activity to every pin that the clock reaches (through the
# read arc above, the read data too) in place of the activity that the run
# recorded. Without it every pin takes the recorded activity, as in the
# sign-off power run; the clock tree below is found in the database. The
# one constraint that power depends on, the output load, is taken from the
# interface constraints.
set interfaces constraints/interfaces.sdc
if {![file exists $interfaces]} {
    give_up "missing input $interfaces"
}
set handle [open $interfaces r]
set text [read $handle]
close $handle
set loads [regexp -all -inline -line {^\s*set_load\s+([0-9.eE+-]+)\s+\[all_outputs\]\s*$} $text]
if {[llength $loads] != 2 || ![string is double -strict [lindex $loads 1]]} {
    give_up "$interfaces has not exactly one set_load on all outputs"
}
set_load [lindex $loads 1] [all_outputs]

# The activity file keeps its table in the namespace ::so.
namespace eval ::so {}
if {!$estimate && [catch {source $activity} message]} {
    give_up "$activity does not read: $message"
}

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A cell belongs to the top-level instance that its name starts with. Cells
# that the flow added at the top take their name without digits instead
# (place, hold, channel_data_east), and synthesis leaves its logic unnamed.
# The spare clusters form one unit.
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[string match spare_* $name]} {
        return "spare cells"
    }
    if {[regexp {^(u_[A-Za-z0-9_]+|g_[A-Za-z0-9_]+\[[0-9]+\])\.} $name -> unit]} {
        return $unit
    }
    set role [string trim [regsub -all {_+} [regsub -all {[0-9]+} $name ""] "_"] "_"]
    return [expr {$role eq "" ? "logic without unit name" : $role}]
}

foreach inst [all_registers -cells] {
    set register([[sta::sta_to_db_inst $inst] getName]) 1
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Every cell with an output between the clock port and the register and SRAM
# clock pins is in the tree. A tree cell belongs to the unit of the nearest
# gate above it, or to the trunk where no gate is above it.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    give_up "$database has no clock net on port clk"
}
set pending [list [list [$clock_port getNet] "clock trunk" 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net owner depth
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[info exists tree_unit($name)] || [info exists register($name)] || [[$inst getMaster] isBlock]} continue
        set outputs {}
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend outputs $output
            }
        }
        if {$outputs eq ""} continue

        set cell_owner $owner
        set cell_depth $depth
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            set cell_owner [unit_of $name]
            incr cell_depth
            set gate($name) 1
        }
        set tree_unit($name)  $cell_owner
        set tree_depth($name) $cell_depth
        foreach output $outputs {
            if {[$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] $cell_owner $cell_depth]
            }
        }
    }
}
if {[array size gate] == 0} {
    give_up "no clock gate found below port clk"
}

# An estimate reads the table of the activity file without its closing loop,
# and sets every pin of the table but those of the tree cells other than the
# gates.
if {$estimate} {
    set handle [open $activity r]
    set text [read $handle]
    close $handle
    set loop [string first "\nforeach \{objects setter\}" $text]
    if {$loop < 0} {
        give_up "$activity has not the closing loop that applies its table"
    }
    if {[catch {namespace eval ::so [string range $text 0 $loop]} message]} {
        give_up "$activity does not read: $message"
    }
    set skipped 0
    foreach object [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {![info exists ::so::activity($name)]} continue
        set owner [[sta::sta_to_db_inst [get_cells -of_objects $object]] getName]
        if {[info exists tree_unit($owner)] && ![info exists gate($owner)]} {
            incr skipped
            continue
        }
        sta::set_power_pin_activity $object {*}$::so::activity($name)
    }
    foreach object [get_ports *] {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} {
            sta::set_power_input_port_activity $object {*}$::so::activity($name)
        }
    }
    puts "estimate: $skipped recorded tree-cell pins left to the propagated activity"
}

# ----------------------------------------------------------------------------
# Power of each instance
# ----------------------------------------------------------------------------

proc accumulate {name values} {
    upvar $name sum
    set result {}
    foreach a $sum b $values {
        lappend result [expr {$a + $b}]
    }
    set sum $result
}

# A tree cell's switching power is that of the clock net it drives, so it is
# counted as the clock nets. The spare cells, which only leak, are a group of
# their own, and their flops are added back to the registers for the
# comparison with sign-off, which counts them as sequential.
foreach group {clock_buffers clock_gates clock_nets registers logic buffers spares spare_registers sram} {
    set group_power($group) {0.0 0.0 0.0}
}
set instances 0
foreach inst [sta::network_leaf_instances] {
    set odb_inst [sta::sta_to_db_inst $inst]
    set name [$odb_inst getName]
    if {[catch {sta::instance_power $inst $scene} power] || [llength $power] != 4} {
        give_up "no power for instance $name"
    }
    lassign $power internal switching leakage total
    incr instances
    set unit [unit_of $name]
    if {[[$odb_inst getMaster] isBlock]} {
        accumulate group_power(sram) [list $internal $switching $leakage]
        set column sram
    } elseif {[info exists tree_unit($name)]} {
        accumulate group_power([expr {[info exists gate($name)] ? "clock_gates" : "clock_buffers"}]) \
            [list $internal 0.0 $leakage]
        accumulate group_power(clock_nets) [list 0.0 $switching 0.0]
        set unit $tree_unit($name)
        set column clock
        set depth $tree_depth($name)
        set depth_power($depth) [expr {[info exists depth_power($depth)] ? $depth_power($depth) + $total : $total}]
        if {$depth == 0} {
            set role [unit_of $name]
            set trunk_power($role) [expr {[info exists trunk_power($role)] ? $trunk_power($role) + $total : $total}]
            incr trunk_cells($role)
        }
    } elseif {[string match spare_* $name]} {
        accumulate group_power(spares) [list $internal $switching $leakage]
        set column logic
        if {[info exists register($name)]} {
            accumulate group_power(spare_registers) [list $internal $switching $leakage]
            set column registers
        }
    } elseif {[info exists register($name)]} {
        accumulate group_power(registers) [list $internal $switching $leakage]
        set column registers
    } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} [[$odb_inst getMaster] getName]]} {
        accumulate group_power(buffers) [list $internal $switching $leakage]
        set column logic
    } else {
        accumulate group_power(logic) [list $internal $switching $leakage]
        set column logic
    }
    if {![info exists unit_power($unit)]} {
        set unit_power($unit) [dict create clock 0.0 registers 0.0 logic 0.0 sram 0.0]
    }
    dict set unit_power($unit) $column [expr {[dict get $unit_power($unit) $column] + $total}]
}
if {$instances == 0} {
    give_up "no instance has power"
}

# Where each pin's activity came from is counted
set pins 0
set origins [dict create]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        dict incr origins [lindex [get_property $pin activity] 2]
    }
}

# Every pin's power must come from the activity that the run recorded, or in
# an estimate be propagated from it
dict for {origin count} $origins {
    if {$origin ne "user" && !($estimate && $origin eq "propagated")} {
        give_up "$count pins have activity of origin $origin, not the recorded activity"
    }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc milliwatts {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + 1e3 * $value}]
    }
    return $total
}
set clock_mw [expr {[milliwatts $group_power(clock_buffers)] + [milliwatts $group_power(clock_gates)] \
                    + [milliwatts $group_power(clock_nets)]}]
set spare_flops_mw [milliwatts $group_power(spare_registers)]
set registers_mw   [expr {[milliwatts $group_power(registers)] + $spare_flops_mw}]
set logic_mw       [expr {[milliwatts $group_power(logic)] + [milliwatts $group_power(buffers)] \
                          + [milliwatts $group_power(spares)] - $spare_flops_mw}]
set sram_mw        [milliwatts $group_power(sram)]
set cells_mw       [expr {$clock_mw + $registers_mw + $logic_mw}]
set total_mw       [expr {$cells_mw + $sram_mw}]
if {$cells_mw <= 0} {
    give_up "standard-cell power of $load is $cells_mw mW"
}

file mkdir $out_dir
set counts {}
dict for {origin count} $origins {
    lappend counts "$origin $count"
}
puts "Power of $workload ($load) at $corner, mode $mode"
puts "  database  $database"
puts "  activity  $activity"
puts "  spef      $spef"
puts "  $instances instances, $pins pins, activity from: [join $counts {, }]"
puts ""

# Groups
set labels {
    clock_buffers "clock buffers"
    clock_gates   "clock gates"
    clock_nets    "clock nets"
    registers     "registers"
    logic         "logic"
    buffers       "buffers and delay cells"
    spares        "spare cells"
    sram          "SRAM"
}
set table [open $out_dir/groups.tsv w]
puts $table "group\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tcell_share_pct"
puts [format "%-24s %11s %12s %10s %9s %7s" group internal_mw switching_mw leakage_mw total_mw cells_%]
foreach {group label} $labels {
    lassign $group_power($group) internal switching leakage
    set group_mw [milliwatts $group_power($group)]
    set share [expr {$group eq "sram" ? "" : [format %.1f [expr {100.0 * $group_mw / $cells_mw}]]}]
    set row [list $label [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] $group_mw $share]
    puts [format "%-24s %11.3f %12.3f %10.4f %9.3f %7s" {*}$row]
    puts $table [join $row \t]
}
close $table
puts ""
puts [format "%-24s %9.3f mW" "clock tree" $clock_mw]
puts [format "%-24s %9.3f mW" "standard cells" $cells_mw]
puts [format "%-24s %9.3f mW" "total" $total_mw]
puts [format "%-24s %9.1f %%" "clock-tree share" [expr {100.0 * $clock_mw / $cells_mw}]]
puts ""

# Clock tree by the gates on the way from the clock port, a gate counted with
# the tree behind it
set depth_names {0 "trunk, no gate" 1 "behind one gate" 2 "behind two gates"}
puts [format "%-24s %9s" "clock tree" total_mw]
foreach depth [lsort -integer [array names depth_power]] {
    set label [expr {[dict exists $depth_names $depth] ? [dict get $depth_names $depth] : "behind $depth gates"}]
    puts [format "%-24s %9.3f" $label [expr {1e3 * $depth_power($depth)}]]
}
puts ""
puts [format "%-32s %5s %9s" "clock trunk" cells total_mw]
foreach role [lsort [array names trunk_power]] {
    puts [format "%-32s %5d %9.3f" $role $trunk_cells($role) [expr {1e3 * $trunk_power($role)}]]
}
puts ""

# Units, largest first
set order {}
foreach unit [array names unit_power] {
    set cells 0.0
    foreach column {clock registers logic} {
        set cells [expr {$cells + [dict get $unit_power($unit) $column]}]
    }
    lappend order [list $unit $cells]
}
set table [open $out_dir/units.tsv w]
puts $table "unit\tclock_mw\tregisters_mw\tlogic_mw\tcells_mw\tsram_mw"
puts [format "%-26s %9s %12s %9s %9s %8s" unit clock_mw registers_mw logic_mw cells_mw sram_mw]
foreach entry [lsort -real -decreasing -index 1 $order] {
    lassign $entry unit cells
    set row [list $unit]
    foreach column {clock registers logic} {
        lappend row [expr {1e3 * [dict get $unit_power($unit) $column]}]
    }
    lappend row [expr {1e3 * $cells}] [expr {1e3 * [dict get $unit_power($unit) sram]}]
    puts [format "%-26s %9.3f %12.3f %9.3f %9.3f %8.3f" {*}$row]
    puts $table [join $row \t]
}
close $table
puts ""

# ----------------------------------------------------------------------------
# Agreement with the sign-off run
# ----------------------------------------------------------------------------

if {$estimate} {
    puts [format "ESTIMATE: %s %.3f mW in all, %.3f mW of standard cells, %.1f%% of them in the clock tree, on %s of %s" \
        $load $total_mw $cells_mw [expr {100.0 * $clock_mw / $cells_mw}] $spef $database]
    exit 0
}

set compared [list \
    total        $total_mw     power_mw \
    SRAM         $sram_mw      macro_power_mw \
    "clock tree" $clock_mw     clock_power_mw \
    registers    $registers_mw sequential_power_mw \
    logic        $logic_mw     combinational_power_mw]
set failures 0
foreach {label mine name} $compared {
    set reference [dict get $figures $name]
    set allowed [expr {max($tolerance_mw, 0.01 * $tolerance_pct * abs($reference))}]
    set line [format "%-10s %9.3f mW, sign-off %s %.3f mW, allowed %.3f mW" $label $mine $name $reference $allowed]
    if {abs($mine - $reference) > $allowed} {
        puts "FAIL: $line"
        incr failures
    } else {
        puts "  $line"
    }
}
if {$failures} {
    give_up "$failures figures of $load are off the sign-off run $report"
}
puts [format "PASS: %s %.3f mW in all, %.3f mW of standard cells, %.1f%% of them in the clock tree, within %.1f%% of the sign-off run" \
    $load $total_mw $cells_mw [expr {100.0 * $clock_mw / $cells_mw}] $tolerance_pct]
