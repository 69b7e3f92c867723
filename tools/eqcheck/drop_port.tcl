# Copy of a flat netlist with one output port turned into a wire: tclsh drop_port.tcl IN OUT PORT
# The scan outputs are added in layout, so the reference has none to compare them with.

lassign $argv source target port
set channel [open $source r]
set text [read $channel]
close $channel

# port list of the module header
set open [string first "(" $text [string first "module " $text]]
set close [string first ");" $text $open]
set ports [lmap name [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ","] { string trim $name }]
set kept [lsearch -all -inline -exact -not $ports $port]
if {[llength $kept] != [llength $ports] - 1} {
    puts stderr "drop_port: $port is not a port of the first module in $source"
    exit 1
}
set text [string replace $text [expr {$open + 1}] [expr {$close - 1}] [join $kept ", "]]

set pattern "\\moutput(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+[string map {[ \\[ ] \\]} $port]\\s*;"
if {![regsub $pattern $text "wire\\1 $port;" text]} {
    puts stderr "drop_port: no output declaration of $port in $source"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel $text
close $channel
