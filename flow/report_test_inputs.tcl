source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TRE_STAGE_DB)
set ::clock_tree_built [regexp {^[4-6]_} $::env(TRE_STAGE_DB)]
read_sdc constraints/tre_shift.sdc
set scene $::env(TRE_SCENE)
if {[info exists ::env(TRE_STAGE_SPEF)]} {
    read_spef -corner $scene $::env(TRE_STAGE_SPEF)
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}

# SHIFT MODE PORTS
# Every endpoint that scan_en and the two reset pins reach in shift mode, with the worst late (setup, recovery)
# and early (hold, removal) check. A port that reaches no timed endpoint stops the report.
set missing 0
foreach port {scan_en rst_n reg_rst_n} {
    foreach side {max min} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $side -scenes $scene \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set count 0
        set worst ""
        set kinds [dict create]
        foreach path $paths {
            incr count
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            set pin [get_property $path endpoint]
            if {[catch {get_property $pin lib_pin_name} role]} { set role port }
            dict incr kinds $role
        }
        if {$count == 0} {
            puts "$port $side $scene: no timed endpoint"
            incr missing
            continue
        }
        puts [format "%s %s %s: %d endpoints (%s), worst slack %.3f ns" $port $side $scene $count \
            [join [lmap {kind number} $kinds {list $kind $number}] ", "] $worst]
        report_checks -from [get_ports $port] -path_delay $side -scenes $scene -group_path_count 1 \
            -endpoint_path_count 1 -digits 3
    }
}
if {$missing} {
    error "$missing port checks reach no timed endpoint"
}
