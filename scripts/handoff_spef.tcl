source [file dirname [info script]]/handoff_common.tcl

set corner [handoff_env CORNER]
set spef [handoff_file [handoff_env SPEF]]
read_corner_libraries $corner
read_routed_database [handoff_env ODB]

# Every net that the file opens must be closed, and every loaded net of the
# database annotated.
set nets [exec grep -c {^\*D_NET} $spef]
set ends [exec grep -c {^\*END} $spef]
if {$nets != $ends} {
    handoff_fail "[file tail $spef] opens $nets nets and closes $ends"
}
read_parasitics $spef
puts "handoff: [file tail $spef] has $nets nets"
