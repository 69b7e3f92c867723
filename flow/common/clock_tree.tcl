# Clock gates placed against their registers before the tree is built: each gate goes to the
# centre of the registers it drives, so that the gated branch starts where its loads are.

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc centroid {points} {
    set count [llength $points]
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# Register clock pins of a net, and the clock gates on it
proc clock_loads {net} {
    set registers {}
    set gates {}
    set macros {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lappend macros $iterm
        } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend gates [$iterm getInst]
        } elseif {[$master isSequential]} {
            lappend registers $iterm
        } else {
            error "clock net [$net getName] reaches [$master getName] pin [[$iterm getMTerm] getName], which the tree does not handle"
        }
    }
    list $registers $gates $macros
}

proc place_clock_gates {port} {
    set root_net [[[ord::get_db_block] findBTerm $port] getNet]
    lassign [clock_loads $root_net] registers gates macros
    foreach gate $gates {
        lassign [clock_loads [[$gate findITerm GCLK] getNet]] gated nested blocks
        if {[llength $nested] || [llength $blocks] || ![llength $gated]} {
            error "[$gate getName] drives [llength $nested] gates, [llength $blocks] blocks and [llength $gated] registers"
        }
        lassign [centroid [lmap iterm $gated { iterm_point $iterm }]] x y
        set master [$gate getMaster]
        $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
    puts [format "Clock %s: %d gates placed at the centre of their registers, %d registers without a gate" \
              $port [llength $gates] [llength $registers]]
}
