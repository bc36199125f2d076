# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails under every row feed straight up to TopMetal1 straps, which carry the supply pins for the
# top to reach from TopMetal2. Metal5 is left to signals outside the memories.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memory grid
# The memories' supply pins run upright on Metal4, so Metal5 straps cross them and meet the TopMetal1
# straps above.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 20.16 -offset 8.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
