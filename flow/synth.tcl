# ============================================================================
# synth.tcl
# Yosys synthesis of Clew-DMS to sg13g2 cells
# ============================================================================

yosys -import

set design   $::env(DESIGN)
set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Kit cells and SRAM as black boxes
# ----------------------------------------------------------------------------

read_liberty -lib -overwrite $cell_lib
read_liberty -lib -overwrite $sram_lib

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design]
if {[info exists ::env(REFINE_PASSES)] && $::env(REFINE_PASSES) ne ""} {
    lappend slang_args -G REFINE_PASSES=$::env(REFINE_PASSES)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Units stay separate modules until mapping, so that the registers that
# pipeline_control replicates for each unit are never merged across units.
synth -top $design -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Registers keep their RTL names, which equivalence and scan stitching use.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_* -dont_use sg13g2_dfrbpq_2 \
    -dont_use sg13g2_sdf* -dont_use sg13g2_dl*

# Every register then becomes its scan twin sg13g2_sdfrbpq_1, so that
# placement is sized and timed with the scan mux in every path. Its scan data
# is its own output, so a shift holds it until the chains are stitched.
techmap -map $::env(FLOW_DIR)/scan_ready.v
opt
setundef -zero

# ----------------------------------------------------------------------------
# Combinational mapping
# ----------------------------------------------------------------------------

# The stock delay-oriented map suits IHP better than the area script:
# logic near 7 ns missed its clock by over a nanosecond with the latter.
set period_ps [expr {int($::env(FUNC_PERIOD_NS) * 1000)}]
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 20.0"
close $handle

set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
              sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*} {
    lappend dont_use -dont_use $cell
}
abc -liberty $cell_lib -constr $constraints -D $period_ps {*}$dont_use \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

flatten
splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set register_list $build/scan_registers.txt
select -write $register_list t:sg13g2_sdfrbpq_1
set handle [open $register_list r]
set registers [split [string trim [read $handle]] "\n"]
close $handle
yosys cd $design
foreach entry $registers {
    connect -nomap -port [string range $entry [string length $design/] end] SCE scan_en
}
yosys cd ..
puts "scan-ready registers: [llength $registers]"

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

check -assert -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $cell_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
