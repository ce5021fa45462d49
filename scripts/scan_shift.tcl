# ============================================================================
# scan_shift.tcl
# Scan shift simulation of every chain in Icarus
# ============================================================================

# tclsh scripts/scan_shift.tcl
#   NETLIST      netlist with stitched chains
#   SCAN_CHAINS  chain order from the flow
#   WORK_DIR     scratch folder
#   FAULT        broken_chain: reconnect one scan input in the copy

source [file dirname [info script]]/gate_sim.tcl

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/clew_dms/final.v"}]
set chains  [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "build/clew_dms/reports/scan_chains.txt"}]
set work    [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/own_checks/scan_shift"}]
set fault   [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]

set chain_count 16
set chain_limit 400

proc give_up {message} {
    puts "FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# The flow writes a title line and then one line per register, with its
# chain, its position from scan_in and its instance. Chain N runs from
# scan_in[N] to scan_out[N].
if {![file exists $chains]} {
    give_up "missing chain order $chains"
}
set length [dict create]
set number 0
foreach line [split [read_text $chains] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {$number == 1 && [regexp {^chain\s+position\s+instance$} $line]} continue
    if {![regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position instance]} {
        give_up "$chains line $number is not understood: $line"
    }
    set expected [expr {[dict exists $length $chain] ? [dict get $length $chain] : 0}]
    if {$position != $expected} {
        give_up "$chains line $number: chain $chain position $position, expected $expected"
    }
    dict set length $chain [expr {$expected + 1}]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $length $chain]} {
        give_up "$chains has no chain on scan_in\[$chain\]"
    }
    set size [dict get $length $chain]
    if {$size < 1 || $size > $chain_limit} {
        give_up "chain $chain has $size registers, limit $chain_limit"
    }
}
if {[dict size $length] != $chain_count} {
    give_up "$chains holds [dict size $length] chains, expected $chain_count"
}

# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

if {[catch {prepare_netlist $netlist $work} sources]} {
    give_up $sources
}

# Planted fault: the middle flop of the netlist takes its own output as scan
# input, so its chain holds one value from there on.
if {$fault eq "broken_chain"} {
    set text [read_text $work/netlist.v]
    set starts [regexp -all -inline -indices -line {^\s*delayed_sg13g2_sdfrbpq_\d+\s+\S+\s+\(} $text]
    set start [lindex $starts [expr {[llength $starts] / 2}] 0]
    set end [string first ");" $text $start]
    set cell [string range $text $start $end]
    if {![regexp {\.Q\(([^()]+)\)} $cell -> q_net] || ![regexp {\.SCD\([^()]+\)} $cell]} {
        give_up "fault: no Q and SCD pins in [string range $cell 0 120]"
    }
    regsub {\.SCD\([^()]+\)} $cell ".SCD($q_net)" broken
    write_text $work/netlist.v [string replace $text $start $end $broken]
    puts "fault: [lindex $cell 1] takes its own output [string trim $q_net] as scan input"
} elseif {$fault ne ""} {
    give_up "unknown fault $fault"
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

set plusargs {}
dict for {chain size} $length {
    lappend plusargs +length$chain=$size
}
set tb [file dirname [info script]]/scan_shift_tb.sv
if {[catch {run_icarus $work scan_shift_tb [concat [list $tb] $sources] $plusargs} output]} {
    give_up $output
}

set seen 0
set broken 0
foreach line [split $output "\n"] {
    if {[regexp {^chain (\d+) length (\d+): (\d+) bits checked, (\d+) wrong, (\d+) unknown$} $line -> chain size checked wrong unknown]} {
        incr seen
        puts $line
        if {$wrong || $unknown} {
            incr broken
        }
    } elseif {[string match FAIL:* $line]} {
        puts $line
    }
}
if {$seen != $chain_count} {
    give_up "simulation reported $seen of $chain_count chains, see $work/run.log"
}
if {$broken || ![regexp -line {^scan_shift_tb: PASS} $output]} {
    give_up "scan shift breaks on $broken of $chain_count chains ($netlist)"
}
set longest [tcl::mathfunc::max {*}[dict values $length]]
puts "PASS: scan shift through $chain_count chains of at most $longest registers ($netlist)"
