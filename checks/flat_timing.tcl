# Flat timing between the registers of the top and its tiles, each tile by its own netlist and parasitics

set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir

proc fail {message} {
    puts "flat timing: FAIL, $message"
    exit 1
}

# Inputs
set missing {}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC KIT_LIBS_SS KIT_LIBS_FF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        lappend missing "$name not set"
        continue
    }
    foreach path $::env($name) {
        if {![file exists $path]} {
            lappend missing $path
        }
    }
}
if {[llength $missing]} {
    fail "missing inputs (both levels must be routed first): [join $missing {, }]"
}

# Libraries and netlists
define_corners slow fast
foreach lib $::env(KIT_LIBS_SS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(KIT_LIBS_FF) {
    read_liberty -corner fast $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier keitele_tsa

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == home_slice" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
    fail "expected eight home_slice instances, found [llength $tiles]"
}

# Mission mode as signed off, with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Port paths are left to each level's sign-off. Their budgets count from the register nearest the mean
# clock arrival, which in this linked design would be picked among the tiles' registers as well.
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

# One extraction serves both corners, as the kit has one set of rules.
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# A level whose parasitics missed would leave a large share of the drivers bare; tie cells have none.
# Drivers without a load, such as the spare cells' open outputs, need none either.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $annotation -> listed]} {
    fail "no count in report_parasitic_annotation"
}
set bare 0
set unloaded 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (.*)\.$} $line -> section]} continue
    if {$section ne "unannotated drivers" || [string trim $line] eq ""} continue
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
        fail "unannotated driver [string trim $line] not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr bare
    } else {
        incr unloaded
    }
}
if {$bare + $unloaded != $listed} {
    fail "report_parasitic_annotation counts $listed unannotated drivers and lists [expr {$bare + $unloaded}]"
}
set nets [llength [get_nets -hierarchical *]]
set annotation_line [format "parasitics: %d of %d nets without, at most 1%%, and %d drivers without a load" $bare $nets $unloaded]
if {$bare > 0.01 * $nets} {
    fail $annotation_line
}

# Slack by corner
set results {}
set failed 0
foreach corner {slow fast} {
    foreach {side path_delay} {setup max hold min} {
        set slack [worst_slack -$path_delay -corner $corner]
        set negative [total_negative_slack -$path_delay -corner $corner]
        set verdict [expr {$slack < 0 ? "FAIL" : "ok"}]
        if {$slack < 0} {
            incr failed
        }
        lappend results [format "%-5s %-5s worst %9.1f ps  total negative %11.1f ps  %s" $corner $side $slack $negative $verdict]
        report_checks -corner $corner -path_delay $path_delay -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $report_dir/${corner}_${side}.rpt
    }
}

set summary [open $report_dir/summary.txt w]
puts $annotation_line
puts $summary $annotation_line
foreach line $results {
    puts $line
    puts $summary $line
}
set verdict [expr {$failed ? "FAIL ($failed of 4 checks negative)" : "PASS"}]
puts "flat timing: $verdict"
puts $summary "flat timing: $verdict"
close $summary
exit [expr {$failed ? 1 : 0}]
