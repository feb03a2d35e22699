# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 crosses the whole die, engines and keep-out included, and
# carries the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 45.6 -offset 11.4
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 48.0 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ENGINES
# Their TopMetal1 straps are their supply pins, joined from TopMetal2 alone.
define_pdn_grid -name engines -macro -cells {bira_engine}
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

# MEMORIES
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_.*} -halo 2
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 18.9 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
