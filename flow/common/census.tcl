# Cells added in layout, by kind. A cell that keeps its synthesized name counts as synthesized,
# resized or not; the others are known by the names that the repair and tree commands give them.

proc synthesized_names {netlist} {
    set channel [open $netlist r]
    set text [read $channel]
    close $channel
    set names [dict create]
    foreach {match name} [regexp -all -inline -line {^\s*[A-Za-z0-9_]+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $text] {
        dict set names [string map {\\ ""} $name] 1
    }
    return $names
}

# Kind of a hold buffer: the pins that its chain of hold buffers ends on
proc hold_kind {inst} {
    set kinds {}
    set todo [list $inst]
    while {[llength $todo]} {
        set todo [lassign $todo buffer]
        foreach iterm [$buffer getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]]} {
                lappend kinds port
            }
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set load [$sink getInst]
                if {[string match hold* [$load getName]]} {
                    lappend todo $load
                } elseif {[[$sink getMTerm] getName] in {SI SE}} {
                    lappend kinds scan
                } else {
                    lappend kinds functional
                }
            }
        }
    }
    set kinds [lsort -unique $kinds]
    if {$kinds eq {scan}} {
        return "hold repair, scan links"
    } elseif {"functional" in $kinds} {
        return "hold repair, functional paths"
    } elseif {"port" in $kinds} {
        return "hold repair, ports"
    }
    return "hold repair, scan links"
}

proc added_cell_kind {inst} {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            return "spare clusters, tie cells"
        }
        return "spare clusters, spares"
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
        return "tie cells"
    }
    foreach {pattern kind} {
        input* "port buffers" output* "port buffers"
        clkbuf* "clock buffers" clkload* "clock buffers"
        *_clock_delay* "clock buffers"
        load_slew* "repeaters, slew and load" max_cap* "repeaters, slew and load"
        max_length* "repeaters, slew and load" wire* "repeaters, slew and load"
        rebuffer* "setup repair" remap* "setup repair" split* "setup repair" clone* "setup repair"
        test_mode_buffer* "test-mode buffer"
    } {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    if {[string match hold* $name]} {
        return [hold_kind $inst]
    }
    regsub {[0-9_]+$} $name {} prefix
    return "other ($prefix)"
}

proc report_added_cells {netlist report} {
    set synthesized [synthesized_names $netlist]
    set counts [dict create]
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock]} continue
        if {[$master getType] eq "CORE_WELLTAP"} {
            dict incr counts taps
        } elseif {[dict exists $synthesized [string map {\\ ""} [$inst getName]]]} {
            incr kept
        } else {
            dict incr counts [added_cell_kind $inst]
        }
    }
    set channel [open $report w]
    puts $channel [format "%-34s %7d" "synthesized cells" [dict size $synthesized]]
    puts $channel [format "%-34s %7d" "synthesized cells kept" $kept]
    set added 0
    foreach kind [lsort [dict keys $counts]] {
        puts $channel [format "%-34s %7d" $kind [dict get $counts $kind]]
        if {$kind ne "taps"} {
            incr added [dict get $counts $kind]
        }
    }
    puts $channel [format "%-34s %7d" "added cells, taps aside" $added]
    puts $channel [format "%-34s %7d" "cells, taps aside" [expr {$kept + $added}]]
    close $channel
}
