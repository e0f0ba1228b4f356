source [file join [file dirname [info script]] common.tcl]

# One mode a session, read as sign-off reads it: clocks propagated, and the scan enable held low by
# case analysis in the functional mode and free in the shift mode. The parasitics come first, so that the port budgets' reference
# registers are chosen on the routed clock tree.
set mode $::env(VIEW_MODE)
load_stage $results/6_final.odb
read_corner_liberty
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef
set ::clock_tree_built 1
read_sdc_strict [file join $flow_dir .. constraints abg_tile.$mode.sdc]

# write_sdc also loads the supply ports, which the netlist does not have, so those lines are dropped.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
set view $results/abg_tile.$mode.sdc
write_sdc -no_timestamp $view.part
set lines {}
set source [open $view.part]
foreach line [split [read $source] \n] {
  if {[regexp {\[get_ports \{([^\}]*)\}\]} $line -> ports] && [llength $ports] == 1 && $ports in $supplies} {
    continue
  }
  foreach supply $supplies {
    if {[regexp "\\m$supply\\M" $line]} {
      error "$view names $supply beside other objects: $line"
    }
  }
  lappend lines $line
}
close $source
set target [open $view w]
puts -nonewline $target [join $lines \n]
close $target
file delete $view.part
puts "saved $view"
