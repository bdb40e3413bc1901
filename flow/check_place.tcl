source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(TRE_DATABASE)]} {
    read_db $::env(TRE_DATABASE)
} else {
    read_db $::env(RESULTS_DIR)/$::env(TRE_STAGE_DB)
}
source $::env(LAYER_PARASITICS_FILE)

set failures {}

# Every object query of the constraints must find something.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command tre_found_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [tre_found_COMMAND {*}$args]
        if {[llength $found] == 0} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
}

foreach mode {func shift} {
    set ::unmatched {}
    read_sdc constraints/tre_$mode.sdc
    if {[info exists ::env(TRE_EXTRA_SDC)]} {
        read_sdc $::env(TRE_EXTRA_SDC)
    }
    foreach query $::unmatched {
        lappend failures "$mode: '$query' matches nothing"
    }

    # UNCONSTRAINED ENDPOINTS
    set report [file join $::env(REPORTS_DIR) check_setup_$mode.rpt]
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
        -generated_clocks > $report
    set stream [open $report]
    set text [string trim [read $stream]]
    close $stream
    if {$text ne ""} {
        lappend failures "$mode: check_setup reports\n$text"
    }
}

# SUPPLIES
set block [ord::get_db_block]
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unpowered
            if {$unpowered <= 10} {
                lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unpowered > 10} {
    lappend failures "[expr {$unpowered - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "$net grid: $message"
    }
}

# MACRO SUPPLY PINS
# Each supply pin of a memory must touch a strap of its net on Metal5, the layer of the memory grid.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [$iterm getBBox]
        set touched 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
                if {[$box xMin] < [$pin xMax] && [$pin xMin] < [$box xMax] && [$box yMin] < [$pin yMax] && [$pin yMin] < [$box yMax]} {
                    set touched 1
                    break
                }
            }
            if {$touched} break
        }
        if {!$touched} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] meets no Metal5 strap"
        }
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "placement checks: [llength $failures] failed"
    exit 1
}
puts "placement checks: constraints matched and constrained in func and shift, supplies connected"
