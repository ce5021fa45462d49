# ============================================================================
# gate_sim.tcl
# Icarus gate-level simulation of a netlist copy
# ============================================================================

set kit_cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set kit_srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set sram_cell RM_IHPSG13_1P_512x64_c2_bm_bist

# Delays given to the wrappers, in ns
set flop_delay_ns 0.1
set sram_delay_ns 1.0

proc read_text {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# ----------------------------------------------------------------------------
# Netlist copy with delayed flops and SRAMs
# ----------------------------------------------------------------------------

# The kit's flop models update Q in the same time step as the clock edge, so a
# flop deeper in a zero-delay clock tree samples its neighbour's new value.
# Every flop and SRAM instance in the copy is therefore renamed to a wrapper
# that instantiates the kit model unchanged and delays its outputs.
proc prepare_netlist {netlist work} {
    global flop_delay_ns sram_delay_ns sram_cell
    if {![file exists $netlist]} {
        error "missing netlist $netlist"
    }
    file mkdir $work
    set text [read_text $netlist]

    set wrappers "`timescale 1ns / 10ps\n"
    set flop_types [lsort -unique [regexp -all -inline {\msg13g2_s?dfr\w*} $text]]
    set other_types [lsort -unique [regexp -all -inline {\msg13g2_(?:s?df\w*|dl[hl]\w*)} $text]]
    foreach type $other_types {
        if {$type ni $flop_types || ![regexp {^sg13g2_s?dfrbpq_\d+$} $type]} {
            error "no delayed model for sequential cell $type"
        }
    }
    foreach type $flop_types {
        if {[string match sg13g2_sdf* $type]} {
            set ports {Q CLK D RESET_B SCD SCE}
        } else {
            set ports {Q CLK D RESET_B}
        }
        set connections {}
        foreach port $ports {
            lappend connections [expr {$port eq "Q" ? ".Q(q_cell)" : ".$port\($port\)"}]
        }
        append wrappers "module delayed_$type ([join $ports {, }]);\n"
        append wrappers "  output Q;\n  input [join [lrange $ports 1 end] {, }];\n  wire q_cell;\n"
        append wrappers "  $type kit_cell ([join $connections {, }]);\n"
        append wrappers "  assign #$flop_delay_ns Q = q_cell;\nendmodule\n\n"
        set count [regsub -all -line "^(\\s*)$type\\s" $text "\\1delayed_$type " text]
        puts "netlist: $count $type instances delayed by $flop_delay_ns ns"
    }

    set sram_ports {A_CLK A_MEN A_WEN A_REN A_ADDR A_DIN A_DLY A_DOUT A_BM A_BIST_CLK A_BIST_EN
                    A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_ADDR A_BIST_DIN A_BIST_BM}
    set connections {}
    foreach port $sram_ports {
        lappend connections [expr {$port eq "A_DOUT" ? ".A_DOUT(dout_cell)" : ".$port\($port\)"}]
    }
    append wrappers "module delayed_$sram_cell ([join $sram_ports {, }]);\n"
    append wrappers "  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;\n"
    append wrappers "  input \[8:0\] A_ADDR, A_BIST_ADDR;\n"
    append wrappers "  input \[63:0\] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM;\n"
    append wrappers "  output \[63:0\] A_DOUT;\n  wire \[63:0\] dout_cell;\n"
    append wrappers "  $sram_cell kit_macro ([join $connections {, }]);\n"
    append wrappers "  assign #$sram_delay_ns A_DOUT = dout_cell;\nendmodule\n"
    set count [regsub -all -line "^(\\s*)$sram_cell\\s" $text "\\1delayed_$sram_cell " text]
    puts "netlist: $count SRAM instances, read data delayed by $sram_delay_ns ns"
    if {$count != 8} {
        error "netlist holds $count SRAM instances, expected 8"
    }

    write_text $work/netlist.v $text
    write_text $work/wrappers.v $wrappers
    return [list $work/wrappers.v $work/netlist.v]
}

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

# Returns the simulation output. A compile error or a crash raises an error.
proc run_icarus {work top sources plusargs} {
    global kit_cells kit_srams sram_cell
    set files [concat $sources [list $kit_cells/sg13g2_udp.v $kit_cells/sg13g2_stdcell.v \
        $kit_srams/${sram_cell}.v $kit_srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v]]
    if {[catch {exec iverilog -g2012 -DFUNCTIONAL -s $top -o $work/$top.vvp {*}$files \
            > $work/compile.log 2>@1} message]} {
        # The kit models draw many 'sorry' lines on their specify blocks, which
        # are ignored, so the first other line is the cause.
        set cause $message
        foreach line [split [read_text $work/compile.log] "\n"] {
            if {$line ne "" && ![string match "*sorry: ifnone*" $line]} {
                set cause $line
                break
            }
        }
        error "iverilog failed ($cause), see $work/compile.log"
    }
    if {[catch {exec vvp -n $work/$top.vvp {*}$plusargs > $work/run.log 2>@1} message]} {
        error "vvp failed, see $work/run.log: [lindex [split $message \n] 0]"
    }
    return [read_text $work/run.log]
}
