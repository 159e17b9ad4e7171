# The flow saves no layout just before a hold repair, so one of its placement scripts is replayed
# and stopped at the hold repair given by its place in the script (HOLD_REPAIR, from 1), and
# the layout that this repair starts from is saved.
set hold_repair [expr {[info exists ::env(HOLD_REPAIR)] ? $::env(HOLD_REPAIR) : 1}]
set hold_calls 0
rename repair_timing flow_repair_timing
proc repair_timing {args} {
  if {"-hold" in $args && [incr ::hold_calls] == $::hold_repair} {
    write_db $::env(DATABASE)
    write_def [file rootname $::env(DATABASE)].def
    exit
  }
  flow_repair_timing {*}$args
}

source [file join [file dirname [info script]] $::env(REPLAY)]
error "$::env(REPLAY) ended before hold repair $hold_repair"
