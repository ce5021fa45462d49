# ============================================================================
# floorplan.tcl
# Outline, SRAM columns, pins and power grid
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_physical_views
read_verilog $build/1_synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Synthesis buffers
# ----------------------------------------------------------------------------

# ABC's buffers are sized for a wire load it guessed. Placement-aware repair
# rebuilds the trees it needs, and the outline is sized without them.
remove_buffers

# Synthesis leaves one tie cell for each constant, which drives the SRAMs'
# unused mask and data pins with slews far over their limit. Each load gets
# its own tie cell once placement moves them next to it.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$port
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set utilization 0.52
set site_width  0.48
set row_height  3.78
set margin_x    [expr {21 * $site_width}]
set margin_y    [expr {3 * $row_height}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline is the one frozen with the RTL (Clew-DMS demosaic engine,
# section 9): a die of 1.4 to 1 whose core held the first pass's area at the
# target utilization. The core keeps that size while the measured area
# fills it within a point of the target.
set core_width  2165.76
set core_height 1542.24
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set filled      [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% filled" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $filled}]]
if {abs($filled - $utilization) > 0.01} {
    error [format "floorplan: the frozen core is %.1f%% filled, target %.0f%% within a point" \
        [expr {100 * $filled}] [expr {100 * $utilization}]]
}

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid, which the kit's own offsets miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set srams [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_((?:raw|green|cdiff)[0-9])[./]u_macro$} [$inst getName] -> role]} {
        error "floorplan: macro [$inst getName] is not one of the SRAM wrappers"
    }
    dict set srams $role $inst
}
if {[dict size $srams] != 8} {
    error "floorplan: found [dict size $srams] SRAMs, expected 8"
}

set macro_width  784.48
set macro_height 191.34
set channel      138.0
set back_gap     10.08

# Each column, from the north edge down: a channel faced by an N macro above
# and an FS macro below, a back-to-back pair, and a second channel. Snapping
# to the rows leaves each channel at 137.52 um.
set slot_y(3) [expr {$core_y1 - $macro_height}]
set slot_y(2) [expr {$slot_y(3) - $channel - $macro_height}]
set slot_y(1) [expr {$slot_y(2) - $back_gap - $macro_height}]
set slot_y(0) [expr {$slot_y(1) - $channel - $macro_height}]
foreach slot {0 1 2 3} {
    set slot_y($slot) [expr {$core_y0 + $row_height * floor(($slot_y($slot) - $core_y0) / $row_height)}]
}
set west_x $core_x0
set east_x [expr {$core_x0 + $site_width * floor(($core_x1 - $macro_width - $core_x0) / $site_width)}]

#             role    column   slot  orientation
set placement {
              raw0    west     0     MX
              raw1    west     1     R0
              raw2    west     2     MX
              raw3    west     3     R0
              green0  east     0     MX
              green1  east     1     R0
              cdiff0  east     2     MX
              cdiff1  east     3     R0
}
foreach {role column slot orientation} $placement {
    set inst [dict get $srams $role]
    set x [set ${column}_x]
    place_macro -macro_name [$inst getName] -location [list $x $slot_y($slot)] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Keep-outs around every macro. Rows are cut 10 um short of each macro so
# that its pins keep room for access, and the back-to-back gap stays empty.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins and power grid
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

report_stage floorplan
write_db $build/2_floorplan.odb
