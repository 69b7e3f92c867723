# Content stamp of a stage's inputs: tclsh stamp.tcl STAMP [-text WORDS] FILE..
# The stamp is rewritten only when a sum differs, so make redoes a stage on changed content alone.

set stamp [lindex $argv 0]
set lines {}
set words [lrange $argv 1 end]
while {[llength $words]} {
    set words [lassign $words word]
    if {$word eq "-text"} {
        set words [lassign $words text]
        lappend lines "text [lindex [exec sha256sum << $text] 0]"
        continue
    }
    if {![file isfile $word]} {
        puts stderr "stamp: missing input $word"
        exit 1
    }
    lappend lines "[lindex [exec sha256sum $word] 0] $word"
}
set content "[join $lines \n]\n"

set old ""
if {[file exists $stamp]} {
    set channel [open $stamp r]
    set old [read $channel]
    close $channel
}
if {$old ne $content} {
    file mkdir [file dirname $stamp]
    set channel [open $stamp w]
    puts -nonewline $channel $content
    close $channel
    puts "stamp: [file tail $stamp] changed"
}
