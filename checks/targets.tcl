# Floorplan, threshold, pin, layer and scan targets of one level, read from its layout

set level $::env(TARGETS_LEVEL)
set stage $::env(TARGETS_STAGE)
set layout $::env(TARGETS_LAYOUT)
set report_file $::env(TARGETS_REPORT)
file mkdir [file dirname $report_file]

set lines {}
set failures 0

proc note {line} {
    global lines
    lappend lines $line
    puts $line
}

# Items left open by a row of the project's own in the pending list (TARGETS_PENDING): a miss
# under its row is printed as OPEN and fails nothing, and a row whose item passes fails, since
# the row must then be removed.
set opens 0
set pending_rows {}
if {[info exists ::env(TARGETS_PENDING)] && $::env(TARGETS_PENDING) ne ""} {
    if {![file readable $::env(TARGETS_PENDING)]} {
        puts "targets: cannot run, no pending list $::env(TARGETS_PENDING)"
        exit 1
    }
    set file [open $::env(TARGETS_PENDING)]
    foreach row [split [read $file] \n] {
        if {[regexp {^\s*([A-Za-z0-9_:*.-]+)\s+(.*\S)} $row -> key reason] && ![string match #* $key]} {
            dict set pending_rows $key $reason
        }
    }
    close $file
}

proc judge {item figure limit pass {key ""}} {
    global failures opens pending_rows
    set verdict [expr {$pass ? "ok" : "FAIL"}]
    if {$key ne "" && [dict exists $pending_rows $key]} {
        if {$pass} {
            incr failures
            set verdict "FAIL, met but open as $key"
        } else {
            incr opens
            set verdict "OPEN, pending as $key"
        }
    } elseif {!$pass} {
        incr failures
    }
    note [format "%-34s %-28s %-22s %s" $item $figure $limit $verdict]
}

proc finish {} {
    global lines failures opens level stage report_file
    set verdict [expr {$failures ? "FAIL ($failures)" : ($opens ? "PASS but $opens open" : "PASS")}]
    note "targets: $level $stage: $verdict"
    set file [open $report_file w]
    puts $file [join $lines \n]
    close $file
    exit [expr {$failures ? 1 : 0}]
}

proc fail_input {message} {
    global failures
    incr failures
    note "targets: cannot run, $message"
    finish
}

# Layout from a database, or from a DEF with its LEF files
if {![file exists $layout]} {
    fail_input "no layout $layout"
}
if {[file extension $layout] eq ".def"} {
    if {![info exists ::env(TARGETS_LEFS)] || $::env(TARGETS_LEFS) eq ""} {
        fail_input "a DEF needs its LEF files in TARGETS_LEFS, technology first"
    }
    foreach lef $::env(TARGETS_LEFS) {
        if {![file exists $lef]} {
            fail_input "no LEF $lef"
        }
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
note "targets: $level $stage from $layout"

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc physical_only {master} {
    expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
          || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# Utilization of the tile's floorplan: scan flops and taps in, over the core
if {$stage eq "floorplan"} {
    set cell_area 0.0
    set plain_flops 0
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[regexp {^DFFHQN} [$master getName]]} {
            incr plain_flops
        }
        if {[regexp {^SDFH} [$master getName]]} {
            incr scan_flops
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    note [format "floorplan: cells and taps %.1f um2, core %.3f x %.3f um" $cell_area [microns [$core dx]] [microns [$core dy]]]
    judge "scan flops swapped" "$scan_flops scan, $plain_flops plain" "no plain flop" [expr {$plain_flops == 0 && $scan_flops > 0}]
    # The outline is fixed from this figure, so it is held to the nearest whole percent.
    judge "tile utilization" [format "%.2f%%" $utilization] "62% (61.5 to 62.5)" \
        [expr {$utilization >= 61.5 && $utilization < 62.5}] tile_floorplan_utilization
    finish
}

# Threshold flavours of the level's own cells; flops, clock gates and clock buffers regular
set cells 0
set slvt 0
set sequential {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    incr cells
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
        lappend sequential $inst
    }
}
if {$cells == 0} {
    fail_input "no cells in $layout"
}
set share [expr {100.0 * $slvt / $cells}]
judge "SLVT share" [format "%.1f%% (%d of %d)" $share $slvt $cells] "at most 32%" [expr {$share <= 32.0}]
set odd_sequential [lmap inst $sequential {
    if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} continue
    $inst getName
}]
judge "flops and clock gates RVT" "[llength $odd_sequential] of [llength $sequential] not" "all RVT" \
    [expr {[llength $odd_sequential] == 0}]

# Pin sides
proc pin_side {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend sides west }
            if {[$box xMax] >= [$die xMax]} { lappend sides east }
            if {[$box yMin] <= [$die yMin]} { lappend sides south }
            if {[$box yMax] >= [$die yMax]} { lappend sides north }
        }
    }
    lsort -unique $sides
}

proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getRoutingLevel]
        }
    }
    return $layers
}

if {$level eq "home_slice"} {
    set side_rules {
        north {req_* grant_* core_clk core_rst_n scan_en}
        south {scan_in* scan_out*}
        west {ring_in_* ring_clk ring_rst_n}
        east {ring_out_*}
    }
    set signal_layer_limit 6
    set supply_layer_limit 6
} else {
    set side_rules {
        west {cluster0_* cluster1_* cluster2_* cluster3_* ring_in_* ring_clk ring_rst_n}
        east {cluster4_* cluster5_* cluster6_* cluster7_* ring_out_*}
    }
    set signal_layer_limit 7
    set supply_layer_limit 9
}

set wrong_side {}
set unplaced_pins {}
set high_pins {}
set judged_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced_pins $name
        continue
    }
    if {[tcl::mathfunc::max {*}[pin_layers $bterm]] > $signal_layer_limit} {
        lappend high_pins $name
    }
    foreach {side patterns} $side_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                incr judged_pins
                if {[pin_side $bterm] ne $side} {
                    lappend wrong_side "$name ([join [pin_side $bterm] /] for $side)"
                }
            }
        }
    }
}
judge "pin sides" "$judged_pins pins, [llength $wrong_side] wrong" "as the floorplan states" \
    [expr {[llength $wrong_side] == 0 && $judged_pins > 0}]
foreach pin [lrange $wrong_side 0 9] {
    note "  wrong side: $pin"
}
judge "pins placed" "[llength $unplaced_pins] without a shape" "every pin" [expr {[llength $unplaced_pins] == 0}]

# Tiles, rows and channels of the top
if {$level eq "keitele_tsa"} {
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend tiles [$inst getName]
        }
    }
    set tiles [lsort -dictionary $tiles]
    judge "tiles" "[llength $tiles] placed" "eight" [expr {[llength $tiles] == 8}]

    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set north {}
    set south {}
    foreach name $tiles {
        set inst [$block findInst $name]
        regexp {(\d+)$} $name -> index
        set box [$inst getBBox]
        set row [expr {$index < 4 ? "north" : "south"}]
        set orient [$inst getOrient]
        set expected [expr {$index < 4 ? "MX" : "R0"}]
        set side [expr {[$box yMin] >= $middle ? "north" : ([$box yMax] <= $middle ? "south" : "across")}]
        judge "$name row and orientation" "$side $orient" "$row $expected" \
            [expr {$side eq $row && $orient eq $expected && [$inst isPlaced]}]
        lappend $row [list [$box xMin] $inst]
    }

    set channels {}
    foreach row {north south} {
        set ordered [lmap pair [lsort -integer -index 0 [set $row]] { lindex $pair 1 }]
        if {[llength $ordered] == 0} continue
        lappend channels "$row west edge" [expr {[[[lindex $ordered 0] getBBox] xMin] - [$die xMin]}]
        for {set i 1} {$i < [llength $ordered]} {incr i} {
            set left [[lindex $ordered [expr {$i - 1}]] getBBox]
            set right [[lindex $ordered $i] getBBox]
            lappend channels "[[lindex $ordered [expr {$i - 1}]] getName] to [[lindex $ordered $i] getName]" \
                [expr {[$right xMin] - [$left xMax]}]
        }
        lappend channels "$row east edge" [expr {[$die xMax] - [[[lindex $ordered end] getBBox] xMax]}]
        foreach inst $ordered {
            set box [$inst getBBox]
            if {$row eq "north"} {
                lappend channels "[$inst getName] north edge" [expr {[$die yMax] - [$box yMax]}]
            } else {
                lappend channels "[$inst getName] south edge" [expr {[$box yMin] - [$die yMin]}]
            }
        }
    }
    set widest 0.0
    foreach {name width} $channels {
        set width [microns $width]
        set widest [expr {max($widest, $width)}]
        judge "channel $name" [format "%.3f um" $width] "0 to 10 um" [expr {$width >= 0 && $width <= 10.0}]
    }

    # Cluster ports within the spine, between the two rows of tiles, by the centre of each pin
    if {[llength $north] && [llength $south]} {
        set spine_bottom [tcl::mathfunc::max {*}[lmap pair $south { [[lindex $pair 1] getBBox] yMax }]]
        set spine_top [tcl::mathfunc::min {*}[lmap pair $north { [[lindex $pair 1] getBBox] yMin }]]
        set outside {}
        foreach bterm [$block getBTerms] {
            if {![string match cluster* [$bterm getName]]} continue
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
                    if {$centre < $spine_bottom || $centre > $spine_top} {
                        lappend outside [$bterm getName]
                    }
                }
            }
        }
        set outside [lsort -unique $outside]
        judge "cluster ports within the spine" "[llength $outside] outside" "all inside" [expr {[llength $outside] == 0}]
        foreach name [lrange $outside 0 9] {
            note "  outside the spine: $name"
        }
    }
}

# Routing layers: the flow's setting, and every wire once routed
# A DEF carries no layer setting; its wires then stand for it.
set max_level [$block getMaxRoutingLayer]
if {$max_level > 0} {
    judge "routing layer setting" "M$max_level" "up to M$signal_layer_limit" [expr {$max_level <= $signal_layer_limit}]
}
judge "pin layers" "[llength $high_pins] above M$signal_layer_limit" "none" [expr {[llength $high_pins] == 0}]

proc via_top_level {via} {
    [$via getTopLayer] getRoutingLevel
}

set decoder [odb::dbWireDecoder]
set routed_nets 0
set signal_top 0
set high_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    set top 0
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                        $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]} {
            set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set top [expr {max($top, [via_top_level [$decoder getTechVia]])}]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set top [expr {max($top, [via_top_level [$decoder getVia]])}]
        }
    }
    set signal_top [expr {max($signal_top, $top)}]
    if {$top > $signal_layer_limit} {
        lappend high_nets [$net getName]
    }
}
if {$routed_nets} {
    judge "signal wires" "$routed_nets nets, top M$signal_top" "up to M$signal_layer_limit" [expr {[llength $high_nets] == 0}]
    foreach net [lrange $high_nets 0 9] {
        note "  above the limit: $net"
    }
} elseif {$max_level > 0} {
    note "signal wires: none routed yet, the setting and pins stand for them"
} else {
    judge "routing layers" "no setting and no wires" "one of them" 0
}

set supply_top 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set supply_top [expr {max($supply_top, [via_top_level $via])}]
            } else {
                set supply_top [expr {max($supply_top, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
judge "supply wires" "top M$supply_top" "up to M$supply_layer_limit" [expr {$supply_top <= $supply_layer_limit}]

# Clock domain of a net: back through buffers, inverters and clock gates to a clock port
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_domain {net} {
    global domain_of clock_cells
    set name [$net getName]
    if {[info exists domain_of($name)]} {
        return $domain_of($name)
    }
    set domain unknown
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set domain [$bterm getName]
        }
    }
    if {$domain eq "unknown"} {
        set driver [driver_iterm $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
            if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master] && [$inst findITerm $input] ne "NULL"} {
                lappend clock_cells $inst
                set domain [clock_domain [[$inst findITerm $input] getNet]]
            }
        }
    }
    set domain_of($name) $domain
    return $domain
}

proc flop_domain {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return unknown
    }
    clock_domain [$clock getNet]
}

# Scan chains: from each scan input through scan flops, buffers and inverters (and tiles at the top)
proc chain_successors {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend found [list tile $inst $pin]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set tile_chains {}
if {$level eq "keitele_tsa"} {
    set chain_file [expr {[info exists ::env(TARGETS_TILE_CHAINS)] ? $::env(TARGETS_TILE_CHAINS) : ""}]
    if {![file exists $chain_file]} {
        fail_input "no chain summary of the tile ($chain_file): run the tile's check first"
    }
    set file [open $chain_file]
    foreach {index length domain} [read $file] {
        dict set tile_chains $index [list $length $domain]
    }
    close $file
}

set scan_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} continue
    $bterm getName
}]]
set on_chain {}
set chain_summary {}
set longest 0
foreach port $scan_ports {
    regexp {\[(\d+)\]} $port -> index
    set net [[$block findBTerm $port] getNet]
    set length 0
    set domains {}
    set last ""
    set problem ""
    set visited 0
    while {$problem eq ""} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            set problem [expr {[llength $next] ? "forks into [llength $next]" : "ends at net [$net getName]"}]
            break
        }
        lassign [lindex $next 0] kind object pin
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$index\]"} {
                set problem "ends at $object"
            }
            break
        }
        if {$kind eq "tile"} {
            regexp {\[(\d+)\]} $pin -> tile_index
            if {![dict exists $tile_chains $tile_index]} {
                set problem "enters tile chain $tile_index, which the tile's summary lacks"
                break
            }
            lassign [dict get $tile_chains $tile_index] tile_length tile_domain
            incr length $tile_length
            lappend domains $tile_domain
            set last "[$object getName] chain $tile_index"
            set exit [$object findITerm "scan_out\[$tile_index\]"]
            if {$exit eq "NULL" || [$exit getNet] eq "NULL"} {
                set problem "tile [$object getName] chain $tile_index has no output"
                break
            }
            set net [$exit getNet]
            continue
        }
        if {[dict exists $on_chain [$object getName]]} {
            set problem "loops at [$object getName]"
            break
        }
        dict set on_chain [$object getName] $index
        incr length
        lappend domains [flop_domain $object]
        set last [$object getName]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            set problem "stops at [$object getName], whose output is open"
        }
    }
    set domains [lsort -unique $domains]
    set longest [expr {max($longest, $length)}]
    if {$problem eq "" && [string match *first_stage* $last]} {
        set problem "ends on a synchronizer's first stage"
    }
    set pass [expr {$problem eq "" && $length > 0 && $length <= 1000 && [llength $domains] == 1 && "unknown" ni $domains}]
    set figure "$length flops, [join $domains /]"
    if {$problem ne ""} {
        set figure "$problem after $length"
    }
    judge "scan chain $index" $figure "1 to 1000, one clock" $pass
    lappend chain_summary $index $length [join $domains /]
}
judge "scan chains" "[llength $scan_ports] chains, longest $longest" "at most 1000 flops" \
    [expr {[llength $scan_ports] > 0 && $longest <= 1000}]

# Every register on a chain, but the reset synchronizers' own flops. The spare clusters' flops are
# no registers of the design unless a change order has put them on a chain; make check-spares
# holds the others' inputs tied.
set off_chain {}
set plain {}
set spare_flops 0
set spare_flops_used 0
foreach inst $sequential {
    set master [[$inst getMaster] getName]
    set used [dict exists $on_chain [$inst getName]]
    if {[string match spare_* [$inst getName]] && !$used} {
        incr spare_flops
    } elseif {[string match spare_* [$inst getName]]} {
        incr spare_flops_used
    } elseif {[string match SDFH* $master]} {
        if {![dict exists $on_chain [$inst getName]]} {
            lappend off_chain [$inst getName]
        }
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && ![regexp {^u_(core|ring)_reset_sync\.} [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
judge "scan flops off every chain" [llength $off_chain] "none" [expr {[llength $off_chain] == 0}]
note "  spare flops set aside: $spare_flops, on a chain: $spare_flops_used"
judge "registers without scan" [llength $plain] "only the reset synchronizers" [expr {[llength $plain] == 0}]
foreach name [lrange [concat $off_chain $plain] 0 9] {
    note "  not on a chain: $name"
}

# Clock tree cells by threshold: the trees' buffers are super-low threshold from release 1.5, and
# their count is reported beside the level's share above
set clock_cells [lsort -unique [lmap inst [expr {[info exists clock_cells] ? $clock_cells : {}}] { $inst getName }]]
set slvt_clock 0
foreach name $clock_cells {
    if {[string match *_ASAP7_75t_SL [[[$block findInst $name] getMaster] getName]]} {
        incr slvt_clock
    }
}
note "clock tree cells: [llength $clock_cells], of them $slvt_clock super-low threshold"

if {[info exists ::env(TARGETS_CHAINS_OUT)] && $::env(TARGETS_CHAINS_OUT) ne ""} {
    set file [open $::env(TARGETS_CHAINS_OUT) w]
    foreach {index length domain} $chain_summary {
        puts $file "$index $length $domain"
    }
    close $file
}

finish
