# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# A TopMetal1 and TopMetal2 ring feeds TopMetal2 straps across the whole die and TopMetal1 straps in the
# spine, which reach the spine's Metal1 rails. The TopMetal2 straps run out to the west and east edges, and
# their ends there are the supply pins, where the parent's grid joins the top.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# lanes
# Each lane brings its supply on TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name lanes -macro -cells [list $lane_design] -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# reorder banks
# The banks' supply pins run upright on Metal4, so Metal5 straps cross them and meet TopMetal1.
define_pdn_grid -name banks -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 20.16 -offset 8.0
add_pdn_stripe -grid banks -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}
