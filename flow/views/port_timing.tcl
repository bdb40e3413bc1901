set platform $::env(TRE_VIEW_PLATFORM)
set role $::env(TRE_VIEW_ROLE)
set corner $::env(TRE_VIEW_CORNER)

# LIBRARIES
read_lef $platform/lef/sg13g2_tech.lef
foreach lef $::env(TRE_VIEW_LEFS) { read_lef $lef }
foreach lib $::env(TRE_VIEW_LIBS) { read_liberty $lib }

# DESIGN
read_verilog $::env(TRE_VIEW_NETLIST)
link_design $::env(TRE_VIEW_TOP)

# Outputs without a load (the Q_N of most flops, dummy clock loads) have no wire and are left out.
if {$role eq "flat"} {
    read_spef $::env(TRE_VIEW_SPEF)
    set listing $::env(TRE_VIEW_OUT).unannotated
    sta::redirect_file_begin $listing
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end
    set missing 0
    set handle [open $listing]
    while {[gets $handle line] >= 0} {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set net [[get_pins $name] net]
        if {$net eq "NULL"} continue
        if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} { incr missing }
    }
    close $handle
    if {$missing} { error "$missing connected drivers have no parasitics in $::env(TRE_VIEW_SPEF)" }
    puts "parasitics: every connected driver is annotated"
}

# ABSTRACT AGAINST MODEL
# Every signal pin of the abstract must be a model port of the same direction, and the supply pins TopMetal2 straps.
if {$role eq "model"} {
    set master [[ord::get_db] findMaster tre]
    if {$master eq "NULL"} { error "the abstract has no macro tre" }
    set signals 0
    set supplies {}
    foreach term [$master getMTerms] {
        set name [$term getName]
        set type [$term getSigType]
        if {$type in {POWER GROUND}} {
            set shapes [concat {*}[lmap pin [$term getMPins] { $pin getGeometry }]]
            set layers [lsort -unique [lmap box $shapes { [$box getTechLayer] getName }]]
            if {$layers ne "TopMetal2"} { error "supply pin $name is on $layers, not on TopMetal2 alone" }
            puts "abstract: $name $type on $layers, [llength $shapes] straps"
            lappend supplies $type
            continue
        }
        incr signals
        set port [get_pins -quiet u_block/$name]
        if {![llength $port]} { error "abstract pin $name is not a port of the timing model" }
        set liberty [get_property $port direction]
        set lef [string tolower [$term getIoType]]
        if {$liberty ne $lef} { error "$name is $lef in the abstract and $liberty in the timing model" }
    }
    if {[lsort $supplies] ne {GROUND POWER}} { error "the abstract has supply pins of types $supplies" }
    puts "abstract: $signals signal pins, each a model port of the same direction"
}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(TRE_VIEW_SDC)

# PORT PATHS
# Worst setup and hold slack through each signal port, from the port or to it.
proc port_slacks {} {
    set found {}
    foreach port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
        set object [get_ports $port]
        set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths $side $object -path_delay $delay]
            if {![llength $ends]} {
                dict set found $port $check [list none -]
                continue
            }
            set end [lindex $ends 0]
            set other [get_property $end [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]
            dict set found $port $check [list [format %.4f [get_property $end slack]] [get_full_name $other]]
        }
    }
    return $found
}
set nominal [port_slacks]

# Both are timed once more with the derates of the block's sign-off. On the model they reach only the
# clock-to-output arcs, so the inputs show what the model leaves out.
source $::env(TRE_VIEW_DERATES)
set derated [port_slacks]

set handle [open $::env(TRE_VIEW_OUT) w]
puts $handle "corner\tport\tcheck\tslack_ns\tderated_slack_ns\tother_end"
dict for {port checks} $nominal {
    dict for {check result} $checks {
        lassign $result slack other
        set with_derates [lindex [dict get $derated $port $check] 0]
        puts $handle "$corner\t$port\t$check\t$slack\t$with_derates\t$other"
    }
}
close $handle
puts "port timing: $::env(TRE_VIEW_OUT)"
