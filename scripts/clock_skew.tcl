foreach name {CLOCK_SKEW_DB CLOCK_SKEW_SDC CLOCK_SKEW_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "clock_skew: FAIL: $name does not name a file"
    exit 1
  }
}

# one corner a session, SS unless named
set corner SS
if {[info exists ::env(CLOCK_SKEW_CORNER)] && $::env(CLOCK_SKEW_CORNER) != ""} {
  set corner $::env(CLOCK_SKEW_CORNER)
}
if {$corner ni {SS TT FF}} {
  puts "clock_skew: FAIL: corner $corner is none of SS, TT, FF"
  exit 1
}
read_db $::env(CLOCK_SKEW_DB)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                   SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $library_dir/asap7sc7p5t_$group
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  read_liberty $library_dir/$macro.lib
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  puts "clock_skew: FAIL: time unit is not 1 ps"
  exit 1
}

# The SDC is read as after the tree, with its BUFx4 drive on the clock ports and its derates kept.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SKEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SKEW_SPEF)

# register clock pins of clk
# Macro clock pins are kept apart because the mean arrival is taken over the registers alone.
set registers {}
set macros {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    puts "clock_skew: FAIL: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set sink [list [get_full_name $pin] $late $early [expr {($late + $early) / 2.0}]]
  if {[[[sta::sta_to_db_inst [sta::Pin_instance $pin]] getMaster] isBlock]} {
    lappend macros $sink
  } else {
    lappend registers $sink
  }
}
if {[llength $registers] == 0 || [llength $macros] == 0} {
  puts "clock_skew: FAIL: [llength $registers] register and [llength $macros] macro clock pins of clk found"
  exit 1
}

# arrivals and spreads
proc spread {sinks index_high index_low} {
  set high [lindex [lsort -real -decreasing -index $index_high $sinks] 0]
  set low [lindex [lsort -real -index $index_low $sinks] 0]
  return [list [expr {[lindex $high $index_high] - [lindex $low $index_low]}] \
            [lindex $high 0] [lindex $high $index_high] [lindex $low 0] [lindex $low $index_low]]
}

set total 0.0
foreach sink $registers {
  set total [expr {$total + [lindex $sink 3]}]
}
puts [format "clock_skew: clk at %s, %d register and %d macro clock pins" $corner [llength $registers] \
        [llength $macros]]
puts [format "clock_skew: mean arrival %.3f ps over the registers, mean of early and late" \
        [expr {$total / [llength $registers]}]]
foreach {label sinks high low} [list "late - early, registers" $registers 1 2 \
                                  "late - early, with macros" [concat $registers $macros] 1 2 \
                                  "late - late, registers" $registers 1 1 \
                                  "early - early, registers" $registers 2 2 \
                                  "mean - mean, registers" $registers 3 3 \
                                  "mean - mean, with macros" [concat $registers $macros] 3 3] {
  lassign [spread $sinks $high $low] skew high_pin high_arrival low_pin low_arrival
  puts [format "clock_skew: %-26s %7.3f ps (%s at %.3f, %s at %.3f)" $label $skew $high_pin $high_arrival \
          $low_pin $low_arrival]
}
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
