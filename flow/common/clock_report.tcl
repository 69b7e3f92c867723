# Clock trees of a routed level at one corner, or their power on the peak window at the typical one

proc fail {message} {
    puts "clock report: FAIL, $message"
    exit 1
}

# Inputs
set power_run [expr {[info exists ::env(CLOCK_VCD)] && $::env(CLOCK_VCD) ne ""}]
set required {CLOCK_LEVEL CLOCK_CORNER CLOCK_LIBS CLOCK_DATABASE CLOCK_SPEF CLOCK_SDC CLOCK_REPORT KIT_RC_TCL}
if {$power_run} {
    lappend required CLOCK_SCOPE
}
foreach name $required {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name not set"
    }
}
set inputs [concat $::env(CLOCK_LIBS) $::env(CLOCK_DATABASE) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)]
if {$power_run} {
    lappend inputs $::env(CLOCK_VCD)
}
if {[info exists ::env(CLOCK_TILE_LIB)] && $::env(CLOCK_TILE_LIB) ne ""} {
    lappend inputs $::env(CLOCK_TILE_LIB)
}
foreach path $inputs {
    if {![file exists $path]} {
        fail "missing input $path"
    }
}
set level $::env(CLOCK_LEVEL)
set lines {}

proc line {args} {
    lappend ::lines [join $args]
}

set corner $::env(CLOCK_CORNER)

# Libraries, layout, constraints and parasitics
define_corners $corner
foreach lib $::env(CLOCK_LIBS) {
    read_liberty -corner $corner $lib
}
if {[info exists ::env(CLOCK_TILE_LIB)] && $::env(CLOCK_TILE_LIB) ne ""} {
    read_liberty -corner $corner $::env(CLOCK_TILE_LIB)
}
read_db $::env(CLOCK_DATABASE)

# Mission mode with the built trees: scan enable held low
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(KIT_RC_TCL)
read_spef $::env(CLOCK_SPEF)

# Unconnected outputs (such as the adders' CON) have no parasitics and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $annotation]} {
    fail "no parasitic annotation summary"
}
set bare 0
foreach text [split $annotation \n] {
    set pin [get_pins -quiet [string trim $text]]
    if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]} {
        incr bare
    }
}
set nets [llength [get_nets *]]
if {$bare > 0.01 * $nets} {
    fail "$bare of $nets nets without parasitics"
}
set annotation_line "Nets with loads and without parasitics: $bare of $nets"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add {name key value} {
    upvar $name sums
    if {[dict exists $sums $key]} {
        set value [expr {[dict get $sums $key] + $value}]
    }
    dict set sums $key $value
}

proc area_um2 {inst} {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Kind of a cell on the clock network, by its master
proc cell_kind {inst} {
    set master [get_property $inst ref_name]
    if {![info exists ::kinds($master)]} {
        set cell [get_lib_cells -quiet -of_objects $inst]
        if {$cell eq ""} {
            set ::kinds($master) other
        } elseif {[get_property $cell is_macro]} {
            set ::kinds($master) tile
        } elseif {[get_property $cell is_clock_gate]} {
            set ::kinds($master) gate
        } elseif {[get_property $cell is_buffer]} {
            set ::kinds($master) buffer
        } elseif {[get_property $cell is_inverter]} {
            set ::kinds($master) inverter
        } else {
            set ::kinds($master) other
        }
    }
    return $::kinds($master)
}

# Register clock pins of each clock
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[cell_kind [get_cells -of_objects $pin]] ne "tile"} {
            set register_clock([get_full_name $pin]) $clock
        }
    }
}
if {![array size register_clock]} {
    fail "no register clock pins"
}

# Clock networks, walked from each clock's port through buffers, inverters and clock gates.
# Each register keeps its depth in cells, the nearest clock gate above it and the trunk tap
# (core_clk_tap*) that it hangs from, if any.
array set tree_cell {}
array set register_gate {}
array set register_tap {}
array set tile_tap {}
array set register_depth {}
array set tile_pin {}
set clock_nets {}
set stops {}
foreach clock $clocks {
    set front {}
    foreach source [get_property [get_clocks $clock] sources] {
        lappend front [list [get_nets -of_objects $source] 0 "ungated $clock" ""]
    }
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net depth gate tap
            lappend clock_nets $net
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set name [get_full_name $load]
                set inst [get_cells -of_objects $load]
                set kind [cell_kind $inst]
                if {$kind eq "tile"} {
                    set tile_pin($name) $clock
                    set tile_tap($name) $tap
                } elseif {[info exists register_clock($name)]} {
                    set register_gate($name) $gate
                    set register_depth($name) $depth
                    set register_tap($name) $tap
                } elseif {$kind in {buffer inverter} || ($kind eq "gate" && [get_property $load lib_pin_name] eq "CLK")} {
                    set inst_name [get_full_name $inst]
                    if {[info exists tree_cell($inst_name)]} {
                        continue
                    }
                    set tree_cell($inst_name) $kind
                    set below [expr {$kind eq "gate" ? $inst_name : $gate}]
                    set below_tap [expr {[string match core_clk_tap* $inst_name] ? $inst_name : $tap}]
                    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                        lappend next [list [get_nets -of_objects $output] [expr {$depth + 1}] $below $below_tap]
                    }
                } else {
                    lappend stops $name
                }
            }
        }
        set front $next
    }
}

# Arrival at a rising clock pin, midway between the early and the late path
proc arrival {pin} {
    set pin [get_pins $pin]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc spread {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]
}

proc spread_line {label values} {
    lassign [spread $values] low mean high
    format "%-44s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $values] $low $mean $high [expr {$high - $low}]
}

set header [format "%-44s %6s %8s %8s %8s %8s" "" registers min mean max skew]

# Timing run: latency, groups, tree cells, wire and area
if {!$power_run} {
    foreach name [array names register_clock] {
        set latency($name) [arrival $name]
    }

    line "Clock trees of $level, corner $corner, mission mode with propagated clocks"
    line "Database $::env(CLOCK_DATABASE)"
    line "Parasitics $::env(CLOCK_SPEF)"
    line $annotation_line
    line "Latency in ps from the clock port to the register's rising clock pin, midway between early and late"
    line ""

    line "Latency by clock"
    line $header
    foreach clock $clocks {
        set values {}
        foreach name [array names register_clock] {
            if {$register_clock($name) eq $clock} {
                lappend values $latency($name)
            }
        }
        if {![llength $values]} {
            fail "no registers on $clock"
        }
        line [spread_line $clock $values]
    }
    set missed [expr {[array size register_clock] - [array size register_gate]}]
    line "registers not reached through buffers, inverters and gates: $missed"
    line ""

    # Groups under the nearest clock gate
    foreach name [array names register_gate] {
        lappend group($register_gate($name)) $latency($name)
    }
    line "Latency by clock gate (registers under the nearest gate above them)"
    line $header
    foreach clock $clocks {
        if {[info exists "group(ungated $clock)"]} {
            line [spread_line "ungated $clock" [set "group(ungated $clock)"]]
        }
    }
    set gates [lsort -dictionary [array names group -regexp {^(?!ungated )}]]
    if {![llength $gates]} {
        fail "no clock gate drives a register"
    }
    foreach gate $gates {
        line [spread_line $gate $group($gate)]
    }
    line ""

    # core_clk by stage: the port to the trunk's tap (none in a tree without a trunk), the tap to
    # the clock gate and through it to the register, or the tap straight to an ungated register
    proc output_arrival {inst} {
        arrival [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
    }
    set stages {}
    foreach name [array names register_gate] {
        if {$register_clock($name) ne "core_clk"} continue
        set tap $register_tap($name)
        set at_tap [expr {$tap eq "" ? 0.0 : [output_arrival $tap]}]
        dict lappend stages "port to trunk tap" $at_tap
        set gate $register_gate($name)
        if {[string match "ungated *" $gate]} {
            dict lappend stages "tap to ungated register" [expr {$latency($name) - $at_tap}]
            continue
        }
        set at_clock [arrival $gate/CLK]
        set at_output [output_arrival $gate]
        dict lappend stages "tap to clock gate" [expr {$at_clock - $at_tap}]
        dict lappend stages "clock gate, CLK to GCLK" [expr {$at_output - $at_clock}]
        dict lappend stages "clock gate to register" [expr {$latency($name) - $at_output}]
    }
    foreach name [array names tile_pin] {
        if {$tile_pin($name) ne "core_clk"} continue
        set tap $tile_tap($name)
        set at_tap [expr {$tap eq "" ? 0.0 : [output_arrival $tap]}]
        dict lappend stages "tile pins: port to trunk tap" $at_tap
        dict lappend stages "tile pins: tap to pin" [expr {[arrival $name] - $at_tap}]
    }
    line "core_clk latency by stage (registers, or tile pins, through each stage)"
    line $header
    foreach stage {"port to trunk tap" "tap to clock gate" "clock gate, CLK to GCLK" "clock gate to register"
                   "tap to ungated register" "tile pins: port to trunk tap" "tile pins: tap to pin"} {
        if {[dict exists $stages $stage]} {
            line [spread_line $stage [dict get $stages $stage]]
        }
    }
    line ""

    # Top only: tile clock pins and the cluster ports' input registers
    set tiles 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr tiles
        }
    }
    if {$tiles && ![array size tile_pin]} {
        fail "no clock reaches the $tiles tiles"
    }
    if {$tiles} {
        line "Tile clock pins"
        line [format "%-44s %8s %8s" "" clock arrival]
        foreach name [lsort -dictionary [array names tile_pin]] {
            line [format "%-44s %8s %8.1f" $name $tile_pin($name) [arrival $name]]
        }
        line ""

        set input_gates {}
        foreach name [array names register_gate] {
            if {[string match *input_data* $name] && ![string match "ungated *" $register_gate($name)]} {
                lappend input_gates $register_gate($name)
            }
        }
        set input_gates [lsort -unique -dictionary $input_gates]
        if {![llength $input_gates]} {
            fail "no clock gate drives input_data registers"
        }
        set top_core {}
        foreach name [array names register_clock] {
            if {$register_clock($name) eq "core_clk"} {
                lappend top_core $latency($name)
            }
        }
        lassign [spread $top_core] low top_mean high
        line "Cluster port input registers against the mean core_clk latency of the top's registers ([format %.1f $top_mean] ps)"
        line "$header [format %8s {mean-top}]"
        set all_input {}
        foreach gate $input_gates {
            lassign [spread $group($gate)] low mean high
            line "[spread_line $gate $group($gate)] [format %8.1f [expr {$mean - $top_mean}]]"
            set all_input [concat $all_input $group($gate)]
        }
        lassign [spread $all_input] low mean high
        line "[spread_line {all input gates} $all_input] [format %8.1f [expr {$mean - $top_mean}]]"
        line ""
    }

    # Tree cells by master
    set master_count {}
    set master_area {}
    foreach inst_name [array names tree_cell] {
        set inst [get_cells $inst_name]
        set master [get_property $inst ref_name]
        set master_kind($master) $tree_cell($inst_name)
        dict incr master_count $master
        add master_area $master [area_um2 $inst]
    }
    if {![dict size $master_count]} {
        fail "no buffers, inverters or gates on the clock networks"
    }
    line "Clock tree cells"
    line [format "%-30s %-9s %7s %10s" master kind count area_um2]
    set kind_count {}
    set kind_area {}
    foreach master [lsort [dict keys $master_count]] {
        set kind $master_kind($master)
        line [format "%-30s %-9s %7d %10.2f" $master $kind [dict get $master_count $master] [dict get $master_area $master]]
        dict incr kind_count $kind [dict get $master_count $master]
        add kind_area $kind [dict get $master_area $master]
    }
    foreach kind {buffer inverter gate} {
        if {[dict exists $kind_count $kind]} {
            line [format "%-30s %-9s %7d %10.2f" "all ${kind}s" $kind [dict get $kind_count $kind] [dict get $kind_area $kind]]
        }
    }
    set depths [lsort -integer [lmap name [array names register_depth] { set register_depth($name) }]]
    line "levels (cells from the port to a register): min [lindex $depths 0], max [lindex $depths end]"
    line "loads where the walk stopped (not a register, tile, buffer, inverter or gate clock pin): [llength $stops]"
    foreach name [lrange [lsort $stops] 0 19] {
        line "  $name"
    }
    line ""

    # Routed wire of the clock networks and of every signal net
    set clock_wire 0
    set bare_nets 0
    foreach net [lsort -unique $clock_nets] {
        set wire [[sta::sta_to_db_net $net] getWire]
        if {$wire eq "NULL"} {
            incr bare_nets
        } else {
            incr clock_wire [$wire getLength]
        }
    }
    set signal_wire 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr signal_wire [$wire getLength]
        }
    }
    if {$clock_wire == 0 || $signal_wire == 0} {
        fail "no routed wire on the clock networks or the signal nets"
    }
    line "Wire length"
    line [format "clock networks %d nets, %.1f um (%d nets without routed wire)" [llength [lsort -unique $clock_nets]] [expr {double($clock_wire) / $dbu}] $bare_nets]
    line [format "all signal and clock nets %.1f um, clock share %.2f%%" [expr {double($signal_wire) / $dbu}] [expr {100.0 * $clock_wire / $signal_wire}]]
    line ""

    # Standard cell area without fillers, taps and tiles
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    line [format "Standard cells (no fillers, taps or tiles): %d, %.1f um2" $cells [expr {$area / $dbu / $dbu}]]
}

# Power run: report_power's groups and the tree cells' own power
if {$power_run} {
    read_vcd -scope $::env(CLOCK_SCOPE) $::env(CLOCK_VCD)
    with_output_to_variable power { report_power -digits 6 }
    set groups {}
    foreach group {Clock Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power -> internal switching leakage total]} {
            fail "no $group line in report_power"
        }
        dict set groups $group [list $internal $switching $leakage $total]
    }

    # Internal, switching, leakage and total of a set of instances
    proc power_sum {names} {
        set scene [sta::cmd_scene]
        set sums {0 0 0 0}
        foreach name $names {
            set sums [lmap sum $sums part [sta::instance_power [get_cells $name] $scene] { expr {$sum + $part} }]
        }
        return $sums
    }

    proc power_row {label watts} {
        format "%-50s %10.4f %10.4f %10.4f %10.4f" $label {*}[lmap value $watts { expr {$value * 1e3} }]
    }

    set tree_cells [array names tree_cell]
    if {![llength $tree_cells]} {
        fail "no clock tree cells"
    }
    set registers [lsort -unique [lmap name [array names register_clock] { get_full_name [get_cells -of_objects [get_pins $name]] }]]

    line "Power of $level, corner $corner, activity of $::env(CLOCK_VCD) under $::env(CLOCK_SCOPE)"
    line "Database $::env(CLOCK_DATABASE)"
    line $annotation_line
    line ""
    line [string trimright $power]
    line ""
    line [format "%-50s %10s %10s %10s %10s" "mW" internal switching leakage total]
    line [power_row "whole design (report_power Total)" [dict get $groups Total]]
    line [power_row "clock network (report_power Clock)" [dict get $groups Clock]]
    line [power_row "tree cells ([llength $tree_cells] buffers, inverters, gates)" [power_sum $tree_cells]]
    line [power_row "registers ([llength $registers], whole cells)" [power_sum $registers]]
    set spares [lmap inst [$block getInsts] { if {[string match spare_* [$inst getName]]} { $inst getName } else continue }]
    set spare_power [power_sum $spares]
    line [power_row "spare clusters ([llength $spares] cells, tie cells included)" $spare_power]
    line [format "spare clusters' leakage: %.2f nW, of the level's own leakage %.1f nW" \
        [expr {[lindex $spare_power 2] * 1e9}] [expr {[lindex [dict get $groups Total] 2] * 1e9}]]
    line ""
    line "Tree cells are the buffers, inverters and clock gates found by the walk from the clock ports. Their"
    line "switching power is that of the nets they drive, the registers' clock pin capacitance included."
    line "Registers count whole flip-flops. The internal power of their clock pins is in that figure and is"
    line "not taken apart, since report_power and instance_power give it per instance only."
}

set file [open $::env(CLOCK_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
