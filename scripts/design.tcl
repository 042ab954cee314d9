#!/usr/bin/env tclsh
# ==========================================================================
# design.tcl  Prints one entry of design.json for make
# ==========================================================================

package require json

# DESIGN_JSON names another design file, such as that of a patched copy.
set key [lindex $argv 0]
set path design.json
if {[info exists ::env(DESIGN_JSON)] && $::env(DESIGN_JSON) ne ""} {
    set path $::env(DESIGN_JSON)
}
set file [open $path]
set design [json::json2dict [read $file]]
close $file

# Lists print one item a line, so that plusargs keep their blanks.
switch -- $key {
    period {
        puts [dict get [lindex [dict get $design clocks] 0] period_ns]
    }
    default {
        set value $design
        foreach part [split $key .] {
            if {$value eq "null" || ![dict exists $value $part]} {
                set value {}
                break
            }
            set value [dict get $value $part]
        }
        if {$value eq "null"} { set value {} }
        puts [join $value \n]
    }
}
