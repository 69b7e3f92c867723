# Early clock for the cluster ports' input registers. Their input budget counts from the mean
# arrival at the top's registers, and the minimum input delay is 0, so a register clocked later
# than that mean needs hold buffers on every input bit. Each port's input gate is moved up its
# branch of the tree until its registers are clocked about the given lead before the mean at the
# slow corner. Sign-off holds port registers within 5% of the period of the mean, so a gate that
# comes out further ahead than the limit gets a delay buffer at its clock pin.

# Clock arrival at a pin, midway between early and late, at a corner
proc pin_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
    if {![regexp {\(\S+ \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_register_arrival {gate corner} {
    set times {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend times [register_arrival $iterm $corner]
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Registers below a tree net, through its buffers
proc register_arrival {iterm corner} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
        return [pin_arrival [iterm_name $iterm] $corner]
    }
    set times {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend times [register_arrival $load $corner]
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Names of the registers below a tree net, through its buffers
proc register_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend names [$inst getName]
        } else {
            lappend names {*}[register_names [[$inst findITerm Y] getNet]]
        }
    }
    return $names
}

proc input_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[lsearch -glob [register_names [[$inst findITerm GCLK] getNet]] *.input_data*] >= 0} {
            lappend gates $inst
        }
    }
    return $gates
}

# A BUFx16f in front of a gate's clock pin, beside the gate
proc insert_clock_delay {gate suffix} {
    set block [ord::get_db_block]
    set clock_pin [$gate findITerm CLK]
    set box [$gate getBBox]
    set name "[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]_$suffix"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] $name]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    $inst setLocation [$box xMin] [$box yMax]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    [$inst findITerm Y] connect $net
    return $inst
}

proc tap_input_gates {clock lead limit} {
    set mean [mean_clock_arrival $clock slow]
    set moved {}
    foreach gate [input_gates] {
        set clock_pin [$gate findITerm CLK]
        set late [expr {[mean_register_arrival $gate slow] - ($mean - $lead)}]
        set at [pin_arrival [iterm_name $clock_pin] slow]
        set net [$clock_pin getNet]
        set levels 0
        while {$late > 0} {
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
            set input [$driver findITerm A]
            set earlier [pin_arrival [iterm_name $input] slow]
            set late [expr {$late - ($at - $earlier)}]
            set at $earlier
            set net [$input getNet]
            incr levels
        }
        $clock_pin disconnect
        $clock_pin connect $net
        lappend moved [list $gate $levels]
    }

    # A delay buffer where a gate came out too far ahead: the strongest that brings it within the limit
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock slow]
    set report {}
    foreach entry $moved {
        lassign $entry gate levels
        set delays {}
        while {[mean_register_arrival $gate slow] < $mean - $limit && [llength $delays] < 4} {
            set inst [insert_clock_delay $gate "clock_delay_[llength $delays]"]
            foreach delay {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4 BUFx3 BUFx2} {
                $inst swapMaster [[ord::get_db] findMaster ${delay}_ASAP7_75t_R]
                estimate_parasitics -placement
                if {[mean_register_arrival $gate slow] >= $mean - $limit} break
            }
            lappend delays $delay
        }
        lappend report [format "%s up %d levels, delay buffers {%s}, registers at %.1f ps, mean %.1f ps (slow)" \
                            [$gate getName] $levels $delays [mean_register_arrival $gate slow] $mean]
    }
    return $report
}

# Once the top is routed globally, a port whose registers lead the mean by more than cap at the
# slow corner gets a weaker delay buffer in front of its gate, or one more. The lead estimated
# here runs 10 to 15 ps above that of the routed layout.
proc hold_port_window {clock cap} {
    set masters {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4 BUFx3 BUFx2}
    set report {}
    foreach gate [input_gates] {
        set clock_pin [$gate findITerm CLK]
        set mean [mean_clock_arrival $clock slow]
        set lead [expr {$mean - [mean_register_arrival $gate slow]}]
        set start $lead
        set changes {}
        while {$lead > $cap && [llength $changes] < 8} {
            set driver {}
            foreach iterm [[$clock_pin getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            set current [regsub {_ASAP7_75t_R$} [[$driver getMaster] getName] {}]
            set index [lsearch -exact $masters $current]
            if {[string match *_clock_delay* [$driver getName]] && $index >= 0 && $index + 1 < [llength $masters]} {
                set weaker [lindex $masters [expr {$index + 1}]]
                $driver swapMaster [[ord::get_db] findMaster ${weaker}_ASAP7_75t_R]
                lappend changes $weaker
            } else {
                insert_clock_delay $gate "clock_delay_window_[llength $changes]"
                lappend changes "new BUFx16f"
            }
            estimate_parasitics -global_routing
            set lead [expr {$mean - [mean_register_arrival $gate slow]}]
        }
        if {[llength $changes]} {
            lappend report [format "%s %.1f ps ahead, now %.1f ps after %s" [$gate getName] $start $lead [join $changes ", "]]
        }
    }
    return $report
}
