source scripts/idle_power.tcl

# POWER BY INSTANCE
# An instance counts as clock network when one of its outputs carries a clock, which is the test that puts it in
# the Clock group of report_power. The density is an output's transitions a second.
set scene [sta::cmd_scene]
set stream [open $::env(TRE_INSTANCES) w]
puts $stream "instance\tcell\tclock\tinternal\tswitching\tleakage\toutput_density"
foreach instance [get_cells *] {
    set clock 0
    set output_density 0
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            set clock 1
        }
        set output_density [lindex [get_property $pin activity] 0]
    }
    lassign [sta::instance_power $instance $scene] internal switching leakage
    puts $stream [join [list [get_full_name $instance] [get_property $instance ref_name] $clock $internal $switching \
        $leakage $output_density] "\t"]
}
close $stream
puts "instances written"
