set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# TYPICAL CORNER
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $::env(TRE_NETLIST)
link_design tre

# CONSTRAINTS AND PARASITICS
if {$::env(TRE_SPEF) ne ""} {
    set ::clock_tree_built 1
}
source constraints/tre_func.sdc
if {$::env(TRE_SPEF) ne ""} {
    read_spef $::env(TRE_SPEF)
}

# ACTIVITY
read_vcd -scope $::env(TRE_SCOPE) $::env(TRE_VCD)
report_activity_annotation

# POWER
report_power
report_power -format json > $::env(TRE_REPORT)
