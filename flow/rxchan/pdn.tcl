# =============================================================================
# pdn.tcl : rxchan grid on Metal5 and TopMetal1
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Supply pins are the TopMetal1 straps, which the top joins from TopMetal2.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5    -width 2.0  -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0  -pitch 60.0 -offset 15.0

# Rails reach TopMetal1 through a via stack where the straps cross them, and
# Metal5 spreads the current sideways between TopMetal1 straps.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

pdngen
