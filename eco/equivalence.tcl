# ============================================================================
# equivalence.tcl
# Register-matched equivalence of a netlist against RTL
# ============================================================================

yosys -import

set eco_dir   [file dirname [file normalize [info script]]]
set cells     $eco_dir/cells.v
set registers $eco_dir/registers.v
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_lib  $platform/sg13g2_stdcell_typ_1p20V_25C.lib
set sram      RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lib  $platform/${sram}_typ_1p20V_25C.lib
set report    [expr {[info exists ::env(REPORT)] ? [file normalize $::env(REPORT)] : ""}]
set work      [file rootname $report]_work
set step      [expr {[info exists ::env(EQUIVALENCE_STEP)] ? $::env(EQUIVALENCE_STEP) : "check"}]

# Every register, latch and memory cell other than the two kit cells that
# cells.v models
set sequential [list {t:$*ff*} {t:$*FF*} {t:$*latch*} {t:$*LATCH*} {t:$sr} {t:$_SR_*} {t:$mem*}]

# Scan shift is not part of the proof: scan_en and test_mode are held at
# their functional value 0 and the scan outputs are left out.
proc functional_mode {} {
    yosys cd clew_dms
    yosys delete -port w:scan_en w:test_mode w:scan_out
    yosys connect -nounset -set scan_en 1'b0
    yosys connect -nounset -set test_mode 1'b0
    yosys cd ..
}

# ----------------------------------------------------------------------------
# RTL model
# ----------------------------------------------------------------------------

if {$step eq "rtl"} {
    read_liberty -lib $sram_lib
    read_verilog $cells
    read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top clew_dms {*}$::env(RTL_FILES)
    hierarchy -check -top clew_dms

    # The generic part of synthesis runs here as in the flow, units apart,
    # so that the registers correspond one to one: equal registers inside a
    # unit are merged, constant ones removed and the state machine is
    # re-encoded one-hot. Its unused codes are left to the same passes on
    # both sides. Registers end up one bit each, with enables as
    # multiplexers.
    synth -top clew_dms -noabc -run begin:check
    dffunmap
    flatten
    delete {t:$scopeinfo}
    functional_mode
    check -assert
    opt_clean
    select -assert-none {*}$sequential %% {t:$_DFF_[NP]_} {t:$_DFF_[NP][NP][01]_} %u %d

    write_json $work/rtl.json
    write_rtlil $work/rtl.il
}

# ----------------------------------------------------------------------------
# Netlist model
# ----------------------------------------------------------------------------

# A kit cell without a function in the Liberty file is read with undriven
# outputs, which check -assert then rejects.
if {$step eq "netlist"} {
    read_verilog $cells
    read_liberty -nooverwrite -ignore_miss_func $cell_lib
    read_liberty -lib $sram_lib
    read_verilog $::env(NETLIST)
    hierarchy -check -top clew_dms
    flatten
    delete {t:$scopeinfo}
    functional_mode
    opt_expr
    opt_clean
    check -assert
    select -assert-none {*}$sequential

    select -write $work/netlist_flops.txt t:equivalence_flop
    select -write $work/netlist_latches.txt t:equivalence_latch
    write_rtlil $work/netlist.il
}

# ----------------------------------------------------------------------------
# Everted designs and their comparison
# ----------------------------------------------------------------------------

if {$step eq "miter"} {
    source $work/matching.tcl

    foreach side {rtl netlist} {
        design -reset
        read_rtlil $work/$side.il
        yosys cd clew_dms
        source $work/rename_$side.tcl
        yosys cd ..
        if {$side eq "rtl"} {
            techmap -map $registers
        }
        opt_clean
        expose -evert -sep : t:equivalence_flop t:equivalence_latch t:$sram
        select -assert-none t:equivalence_flop t:equivalence_latch t:$sram
        splitnets -ports
        opt_clean
        select -write $work/${side}_inputs.txt i:*
        select -write $work/${side}_outputs.txt o:*
        design -stash $side
    }

    # Port lists
    foreach side {rtl netlist} {
        foreach direction {inputs outputs} {
            set handle [open $work/${side}_$direction.txt]
            set ports($side,$direction) [lmap line [split [string trim [read $handle]] "\n"] {
                string range $line [string length clew_dms/] end
            }]
            close $handle
            foreach port $ports($side,$direction) {
                set present($side,$direction,$port) 1
            }
        }
    }
    foreach {point instance} $match(unmatched_netlist) {
        set spare($point) 1
    }

    # Outputs of unmatched netlist flops and gates are not compared
    array set dropped {}
    set one_sided {}
    foreach side {rtl netlist} other {netlist rtl} {
        foreach port $ports($side,outputs) {
            if {![info exists present($other,outputs,$port)]} {
                set point [lindex [split $port :] 0]
                if {!($side eq "netlist" && [info exists spare($point)])} {
                    lappend one_sided "$side output $port"
                }
                lappend dropped($side) w:[string map {[ ? ] ?} $port]
            }
        }
    }

    set handle [open $work/comparison.tcl w]
    foreach side {rtl netlist} other {netlist rtl} {
        design -load $side
        if {[info exists dropped($side)]} {
            delete -port {*}$dropped($side)
            opt_clean
        }
        yosys cd clew_dms
        foreach port $ports($other,inputs) {
            if {![info exists present($side,inputs,$port)]} {
                add -input $port 1
                set point [lindex [split $port :] 0]
                if {!($side eq "rtl" && [info exists spare($point)])} {
                    lappend one_sided "$other input $port"
                }
            }
        }
        yosys cd ..

        # A spare reaches a compared point when a cell or an output port is
        # left in its fan-out
        if {$side eq "netlist"} {
            foreach point [array names spare] {
                set cone $work/cone_$point.txt
                select -write $cone w:$point:STATE %co* t:* o:* %u %i
                set cone_handle [open $cone]
                set size [llength [split [string trim [read $cone_handle]] "\n"]]
                close $cone_handle
                puts $handle "set reach($point) [expr {$size > 0}]"
            }
        }
        yosys rename clew_dms $side
        design -stash $side
    }
    puts $handle "set one_sided [list $one_sided]"
    foreach side {rtl netlist} {
        puts $handle "set ports($side,inputs) [list $ports($side,inputs)]"
        puts $handle "set ports($side,outputs) [list $ports($side,outputs)]"
    }
    close $handle

    # Miter with both sides' outputs, split apart by split_miter.py
    design -reset
    design -copy-from rtl -as rtl rtl
    design -copy-from netlist -as netlist netlist
    miter -equiv -flatten -make_outputs rtl netlist miter
    hierarchy -top miter
    setundef -zero
    techmap
    aigmap
    opt_clean
    write_aiger -symbols $work/miter.aig
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

if {$step eq "check"} {
    foreach name {RTL_FILES NETLIST REPORT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            set line "FAIL: equivalence, $name is not set"
            puts $line
            exit 1
        }
    }
    file delete -force $work
    file mkdir $work
    set failures {}
    set timeout [expr {[info exists ::env(EQUIVALENCE_TIMEOUT)] ? $::env(EQUIVALENCE_TIMEOUT) : 1800}]
    set register_map "-"
    if {[info exists ::env(REGISTER_MAP)] && $::env(REGISTER_MAP) ne ""} {
        set register_map [file normalize $::env(REGISTER_MAP)]
    }

    # Models, pairing, miter and proof, each a process of its own so that a
    # crash is reported as a failure
    set script [file normalize [info script]]
    set commands [list \
        rtl     [list env EQUIVALENCE_STEP=rtl yosys -q -l $work/rtl.log -c $script] \
        netlist [list env EQUIVALENCE_STEP=netlist yosys -q -l $work/netlist.log -c $script] \
        match   [list python3 $eco_dir/match_registers.py $work/rtl.json $work/netlist_flops.txt \
                     $work/netlist_latches.txt $register_map $work] \
        miter   [list env EQUIVALENCE_STEP=miter yosys -q -l $work/miter.log -c $script] \
        split   [list python3 $eco_dir/split_miter.py $work/miter.aig $work] \
        proof   [list timeout $timeout yosys-abc -c "cec $work/rtl.aig $work/netlist.aig"]]
    set finished {}
    foreach {name command} $commands {
        set start [clock milliseconds]
        set status [catch {exec {*}$command >& $work/$name.out} message options]
        set seconds($name) [expr {([clock milliseconds] - $start) / 1000.0}]
        if {$status != 0} {
            set code [lindex [dict get $options -errorcode] end]
            if {$name eq "proof" && $code == 124} {
                lappend failures "proof timed out after $timeout s"
            } else {
                lappend failures "step $name failed (exit $code, see $work/$name.out)"
            }
            break
        }
        lappend finished $name
    }

    # ------------------------------------------------------------------------
    # Pairing
    # ------------------------------------------------------------------------

    foreach key {rtl_flops netlist_flops matched_flops mapped_flops inverted_flops
                 rtl_latches netlist_latches matched_latches} {
        set match($key) -
    }
    set match(problems) {}
    set match(unmatched_rtl) {}
    set match(unmatched_netlist) {}
    if {"match" in $finished} {
        source $work/matching.tcl
    }
    foreach problem $match(problems) {
        lappend failures $problem
    }
    foreach {point label} $match(unmatched_rtl) {
        lappend failures "RTL register bit without a netlist flop: $label"
    }
    set spares {}
    if {"miter" in $finished} {
        source $work/comparison.tcl
        foreach {point instance} $match(unmatched_netlist) {
            if {$reach($point)} {
                lappend failures "unmatched netlist flop or gate reaches a compared point: $instance"
            } else {
                lappend spares $instance
            }
        }
        foreach entry $one_sided {
            lappend failures "point on one side only: $entry"
        }
    }

    # ------------------------------------------------------------------------
    # Point counts
    # ------------------------------------------------------------------------

    proc output_kind {port} {
        switch -glob -- $port {
            *:NEXT       {return "next states"}
            *:CLOCK      {return "clocks"}
            *:RESET      {return "resets"}
            *:ENABLE     {return "gate enables"}
            *:GATE_CLOCK {return "gate clocks"}
            *:*          {return "SRAM inputs"}
            default      {return "outputs"}
        }
    }
    proc input_kind {port} {
        switch -glob -- $port {
            flop:*:STATE        {return "flop states"}
            unmatched_*:STATE   {return "unmatched states"}
            *.latch:STATE       {return "gate states"}
            *:*                 {return "SRAM outputs"}
            default             {return "primary inputs"}
        }
    }
    set output_kinds {outputs "next states" clocks resets "gate enables" "gate clocks" "SRAM inputs"}
    set input_kinds {"primary inputs" "flop states" "gate states" "SRAM outputs" "unmatched states"}
    foreach side {rtl netlist} {
        foreach kind [concat $output_kinds $input_kinds] {
            set count($side,$kind) 0
        }
        if {"miter" ni $finished} {
            continue
        }
        foreach port $ports($side,outputs) {
            if {![string match unmatched_netlist* $port]} {
                incr count($side,[output_kind $port])
            }
        }
        foreach port $ports($side,inputs) {
            incr count($side,[input_kind $port])
        }
    }
    set compared 0
    foreach kind $output_kinds {
        if {"miter" ni $finished} {
            break
        }
        if {$count(rtl,$kind) == 0 || $count(netlist,$kind) == 0} {
            lappend failures "no compared points of kind $kind"
        } elseif {$count(rtl,$kind) != $count(netlist,$kind)} {
            lappend failures "$kind: $count(rtl,$kind) in RTL against $count(netlist,$kind) in the netlist"
        }
        incr compared $count(rtl,$kind)
    }

    # ------------------------------------------------------------------------
    # Proof
    # ------------------------------------------------------------------------

    set failing {}
    set verdict "not run"
    if {"split" in $finished} {
        set handle [open $work/proof.out]
        set proof [read $handle]
        close $handle
        set handle [open $work/points.txt]
        set points [split [string trim [read $handle]] "\n"]
        close $handle
        if {[regexp -line {^Networks are equivalent} $proof] && ![regexp {NOT EQUIVALENT|UNDECIDED} $proof]} {
            set verdict "equivalent"
        } elseif {[regexp {NOT EQUIVALENT} $proof]} {
            set verdict "not equivalent"
            foreach {line index} [regexp -all -inline -line {^Output po0*(\d+):} $proof] {
                lappend failing [lindex $points $index]
            }
            if {[llength $failing] == 0} {
                lappend failures "proof found a difference but named no output"
            }
            foreach point $failing {
                if {$point eq "trigger"} {
                    lappend failures "compared point differs: trigger (any pair, constant ones included)"
                } else {
                    lappend failures "compared point differs: $point ([output_kind $point])"
                }
            }
        } elseif {"proof" in $finished} {
            set verdict "no verdict"
            lappend failures "proof engine gave no verdict (see $work/proof.out)"
        }
    }

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    set total 0.0
    foreach name [dict keys $commands] {
        if {[info exists seconds($name)]} {
            set total [expr {$total + $seconds($name)}]
        }
    }
    set rtl_files $::env(RTL_FILES)
    set handle [open $report w]
    puts $handle "Equivalence of a netlist against RTL, register by register"
    puts $handle ""
    puts $handle [format "%-14s %s" Netlist [file normalize $::env(NETLIST)]]
    puts $handle [format "%-14s %s" RTL "[llength $rtl_files] files, [lindex $rtl_files 0] to [lindex $rtl_files end]"]
    puts $handle [format "%-14s %s" "Register map" [expr {$register_map eq "-" ? "none" : $register_map}]]
    puts $handle [format "%-14s %s" Mode "functional: scan_en and test_mode at 0, scan_out not compared"]
    puts $handle [format "%-14s %s" Engine "yosys-abc cec, time-out $timeout s"]
    puts $handle [format "%-14s %s" Proof $verdict]
    puts $handle ""
    puts $handle [format "%-22s %8s %8s %8s" "State points" RTL netlist matched]
    puts $handle [format "%-22s %8s %8s %8s" flops $match(rtl_flops) \
        $match(netlist_flops) $match(matched_flops)]
    puts $handle [format "%-22s %8s %8s %8s" "clock gates" $match(rtl_latches) \
        $match(netlist_latches) $match(matched_latches)]
    puts $handle [format "%-22s %8s" "flops reset to 1" $match(inverted_flops)]
    puts $handle [format "%-22s %8s" "flops from the map" $match(mapped_flops)]
    puts $handle ""
    puts $handle [format "%-22s %8s %8s" "Compared points" RTL netlist]
    foreach kind $output_kinds {
        puts $handle [format "%-22s %8d %8d" $kind $count(rtl,$kind) $count(netlist,$kind)]
    }
    puts $handle ""
    puts $handle [format "%-22s %8s %8s" "Free inputs" RTL netlist]
    foreach kind $input_kinds {
        puts $handle [format "%-22s %8d %8d" $kind $count(rtl,$kind) $count(netlist,$kind)]
    }
    puts $handle ""
    puts $handle "Unmatched spares (netlist state that reaches no compared point)"
    if {[llength $spares] == 0} {
        puts $handle "  none"
    }
    foreach spare $spares {
        puts $handle "  $spare"
    }
    puts $handle ""
    puts $handle "Failures"
    if {[llength $failures] == 0} {
        puts $handle "  none"
    }
    foreach failure [lrange $failures 0 199] {
        puts $handle "  $failure"
    }
    if {[llength $failures] > 200} {
        puts $handle "  ... [expr {[llength $failures] - 200}] more"
    }
    puts $handle ""
    puts $handle [format "%-22s %8s" Step seconds]
    foreach name [dict keys $commands] {
        if {[info exists seconds($name)]} {
            puts $handle [format "%-22s %8.1f" $name $seconds($name)]
        }
    }
    puts $handle [format "%-22s %8.1f" total $total]
    puts $handle ""
    if {[llength $failures] == 0 && $verdict eq "equivalent"} {
        set line "PASS: equivalence of $compared compared points,\
                  $match(matched_flops) flops and $match(matched_latches) clock gates matched,\
                  [llength $spares] unmatched spares"
        set status 0
    } else {
        if {[llength $failures] == 0} {
            lappend failures "proof $verdict"
        }
        set line "FAIL: equivalence, [llength $failures] failures, first: [lindex $failures 0]"
        set status 1
    }
    puts $handle $line
    close $handle
    puts $line
    exit $status
}
