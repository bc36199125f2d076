source flow/lib/common.tcl
source flow/lib/scan.tcl

read_verilog $netlist
link_design $design
read_sdc $func_sdc
load_parasitic_model

# outline on whole rows and sites
if {[info procs block_outline] ne ""} {
    block_outline
}
set site_width 0.48
set row_height 3.78
set rows [expr {int(ceil(($die_height - 2 * $core_margin) / $row_height - 1e-6))}]
set sites [expr {int(ceil(($die_width - 2 * $core_margin) / $site_width - 1e-6))}]
initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site CoreSite
set die_width [microns [[[ord::get_db_block] getDieArea] xMax]]
set die_height [microns [[[ord::get_db_block] getDieArea] yMax]]
puts "floorplan: die $die_width x $die_height um, $rows rows of $sites sites"

# tracks on the cells' grid
# The kit's tracks miss the cell pitch; these follow the 0.48 um site and the 0.42 um pin grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
routing_layers

source flow/$block/floorplan.tcl

# scan flops replace the plain ones before the grid is built
scan_swap

source flow/$block/grid.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
save_stage 1_floorplan
