# Tile power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6 for the top's M7 straps

source $::env(FLOW_COMMON)/platform.tcl

load_stage $::env(HS_DIR)/2_floorplan.odb
run_hook pdn

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps at half the platform's pitch halve the drop along the rails, and the routing has
# room for them; M6 at the platform's pitch carries the current to the pins
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -extend_to_boundary
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
