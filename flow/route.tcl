# ============================================================================
# route.tcl
# Fill cells, detailed routing and antenna rounds
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_layer_parasitics
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

if {![grt::have_routes]} {
    error "route: $build/5_1_grt.odb holds no global routes"
}

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break M1.b beside some cells. Fill
# placed ahead of detailed routing is routed around and stays clean.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The layers come from set_routing_layers above, since the router no longer
# takes its own (DRT-0509).
set route_args [list \
    -output_drc $build/reports/route_drc.rpt \
    -output_maze $build/logs/route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1]
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Antenna rounds
# ----------------------------------------------------------------------------

# Each round makes room for diodes by taking the fill out, routes the
# changed nets again and puts the fill back.
for {set round 1} {$round <= 2} {incr round} {
    if {[check_antennas -report_file $build/reports/route_antennas_$round.txt] == 0} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/route_antennas.txt

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![design_is_routed]} {
    error "route: some nets are not routed"
}
report_design_area
write_db $build/5_2_route.odb
