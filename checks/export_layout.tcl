# Netlist, and DEF with its LEF, of a saved layout stage

set database $::env(EXPORT_DATABASE)
if {![file exists $database]} {
    puts "export: FAIL, no layout database $database"
    exit 1
}
read_db $database

set prefix $::env(EXPORT_PREFIX)
file mkdir [file dirname $prefix]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $prefix.v
if {[info exists ::env(EXPORT_DEF)] && $::env(EXPORT_DEF)} {
    write_def $prefix.def
    write_lef $prefix.lef
}
puts "export: $database to $prefix"
