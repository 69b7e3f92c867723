# Power grid from the bumps down to the tiles' M6 straps and the spine's rails
source [file join [file dirname [info script]] setup.tcl]

load_top_stage 3_scan
read_top_constraints
run_hook keitele_tsa_pdn

set block [ord::get_db_block]
set dbu [$block getDefUnits]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# M9 and M8 carry each rail every 5 um, VDD on multiples of 5 um and VSS halfway between, so a 16 um
# bump of either array sits over three or four straps of its own rail. M7 lands on the tiles (below)
# and, every 5.4 um per rail, on the bars of the rows.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset 1.078 -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width 1.5 -pitch 5.0 -offset 5.0 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.5 -pitch 5.0 -offset 5.0 -starts_with POWER

# Rows: the rails reach M7 through M3 straps, every 5.4 um per rail, and a few pairs of M6 bars
# across the rows. Stacked vias from every rail straight up to M7 cut a track of M4 and of M6 in
# every row at each M7 strap, which overflowed the spine's buses at global routing. The bars repeat
# so that a pair lies in the middle of each edge band and about every 6 um in the spine. Closer M3
# straps leave the flops no place clear of them.
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set edge_band [expr {[[[$block findInst u_slice_4] getBBox] yMin] / double($dbu)}]
set bar_span [expr {$die_height - $edge_band}]
set bar_pitch [expr {round($bar_span / round($bar_span / 6.0) * 1000) / 1000.0}]
add_pdn_stripe -grid top -layer M3 -width 0.234 -pitch 5.4 -offset 0.54 -starts_with POWER
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.288 -pitch $bar_pitch \
    -offset [expr {$edge_band / 2 - 0.288}] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles
# Over the tiles M7 is dense: it takes the current from M8 down to every M6 strap of the tile.
define_pdn_grid -name tiles -macro -cells home_slice -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -pitch 2.7 -offset 1.078 -starts_with POWER
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

# Bump feed points
# Each rail has 16 um bumps on a 50 um array, centred on the die with VSS in the middle and VDD
# offset by 25 um in x and y; every bump lies wholly on the die. A bump feeds its rail at each M9
# strap of that rail that passes under it.
proc feed_points {net_name shift} {
    global block dbu
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    set points {}
    for {set x [expr {fmod($width / 2 + $shift, 50)}]} {$x + 8 <= $width} {set x [expr {$x + 50}]} {
        if {$x < 8} continue
        for {set y [expr {fmod($height / 2 + $shift, 50)}]} {$y + 8 <= $height} {set y [expr {$y + 50}]} {
            if {$y < 8} continue
            foreach strap [lsort -real -index 0 $straps] {
                lassign $strap strap_x low high
                if {abs($strap_x - $x) <= 8 && $low <= $y - 8 && $high >= $y + 8} {
                    lappend points [list $strap_x $y]
                }
            }
        }
    }
    return $points
}

set sources [open $build/power_sources.toml w]
puts $sources "# Bump feed points written by the power grid stage of the top's flow"
puts $sources "\[power\]"
set vsrc {}
foreach {net shift} {VDD 25.0 VSS 0.0} {
    set points [feed_points $net $shift]
    puts "Power grid: $net is fed at [llength $points] points"
    set items [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }]
    puts $sources "sources.$net = \[[join $items {, }]\]"
    set file [open $build/power_sources_$net.csv w]
    foreach point $points {
        puts $file [format "%.3f,%.3f,0.2,%s" {*}$point [expr {$net eq "VDD" ? 0.7 : 0.0}]]
    }
    close $file
}
close $sources

save_top_stage 4_pdn
