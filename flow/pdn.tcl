# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MEMORY GRIDS
# The memories bring VDD!, VDDARRAY! and VSS! up as Metal4 columns, which Metal5 straps cross and tie to TopMetal1.
# Strap centres stand 8 um from the macro's lower edge and every 8 um after, alternating supplies, so that the last
# strap that fits ends 6.1 um below the upper edge of a ring memory (191.34 um tall) and 5.6 um below that of the
# checkpoint memory (118.78 um), and the first starts 6.8 um above the lower edge: whichever edge a mirrored memory
# turns to the logic, its signal pins keep a clear Metal5 margin. With an offset of 6 the last strap ended 0.14 um
# below the pin edge of a mirrored ring memory, and the router shorted a pin's net to it there (run 013).
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
    -voltage_domains CORE -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memory -layer Metal5 -width 2.4 -pitch 16.0 -offset 8.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
