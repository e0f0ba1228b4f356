foreach name {PORT_FIGURES_DB PORT_FIGURES_SDC STACK_DIR PORT_FIGURES_MODE PORT_FIGURES_SCAN_ENABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_figures: FAIL: $name is not set"
    exit 1
  }
}
foreach name {PORT_FIGURES_DB PORT_FIGURES_SDC} {
  if {![file isfile $::env($name)]} {
    puts "port_figures: FAIL: $name does not name a file ($::env($name))"
    exit 1
  }
}
set spef ""
if {[info exists ::env(PORT_FIGURES_SPEF)] && $::env(PORT_FIGURES_SPEF) ne ""} {
  set spef $::env(PORT_FIGURES_SPEF)
  if {![file isfile $spef]} {
    puts "port_figures: FAIL: PORT_FIGURES_SPEF does not name a file ($spef)"
    exit 1
  }
}
set mode $::env(PORT_FIGURES_MODE)
if {$mode ni {func shift}} {
  puts "port_figures: FAIL: mode $mode is neither func nor shift"
  exit 1
}
set resets {}
if {$mode eq "func"} {
  if {![info exists ::env(PORT_FIGURES_RESETS)] || [llength $::env(PORT_FIGURES_RESETS)] == 0} {
    puts "port_figures: FAIL: PORT_FIGURES_RESETS names no reset and ready"
    exit 1
  }
  foreach pair $::env(PORT_FIGURES_RESETS) {
    if {![regexp {^([^:]+):([^:]+)$} $pair -> reset ready]} {
      puts "port_figures: FAIL: $pair is not RESET:READY"
      exit 1
    }
    lappend resets [list $reset $ready]
  }
}
set scan_enable $::env(PORT_FIGURES_SCAN_ENABLE)
set worst_count 5

# database and both corners
set stack_dir $::env(STACK_DIR)
read_db $::env(PORT_FIGURES_DB)
source $stack_dir/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                     OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                     SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $stack_dir/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $stack_dir/lib/NLDM/$macro.lib
  }
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  puts "port_figures: FAIL: time unit is not 1 ps"
  exit 1
}

# parasitics and constraints
# With a SPEF the parasitics come first, as sign-off reads them, so that the port budgets' reference
# registers are chosen on the routed tree. The placement estimate must come after the SDC, because
# OpenSTA crashes on the SDC's set_load of the supply ports once the timing graph exists.
set ::clock_tree_built 1
if {$spef ne ""} {
  set parasitics spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_sdc $::env(PORT_FIGURES_SDC)
} else {
  set parasitics placement
  read_sdc $::env(PORT_FIGURES_SDC)
  source $stack_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
foreach port [concat [list $scan_enable] {*}$resets] {
  if {[get_ports -quiet $port] eq {}} {
    puts "port_figures: FAIL: the block has no port $port"
    exit 1
  }
}
puts "port_figures: $mode mode, $parasitics parasitics, [file tail $::env(PORT_FIGURES_DB)]"

# The driving cell's delay is kept on the port's line of a path report, while the wire beyond the
# pin goes with the next line, so the pin's arrival is read off that line.
proc driver_delay {port edge scene side} {
  utl::redirectStringBegin
  report_checks -${edge}_from [get_ports $port] -path_delay $side -scenes $scene -unconstrained \
    -format full -fields {} -digits 3
  set report [utl::redirectStringEnd]
  set external ""
  set pin ""
  foreach line [split $report \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 6 && [lrange $words 3 end] eq {input external delay}} {
      set external [lindex $words 1]
    } elseif {[llength $words] == 5 && [lindex $words 3] eq $port && [lindex $words 4] eq "(in)" && $external ne ""} {
      set pin [lindex $words 1]
      break
    }
  }
  if {![string is double -strict $external] || ![string is double -strict $pin]} {
    puts $report
    puts "port_figures: FAIL: no input external delay and $port line in the $side $edge report above"
    exit 1
  }
  return [expr {$pin - $external}]
}

proc arc_role {from to} {
  set role ""
  set edges [[lindex [$from vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge to_pin] eq $to} {
      set role [$edge role]
    }
  }
  $edges finish
  return $role
}

proc path_pins {end} {
  lmap point [get_property $end points] {get_property $point pin}
}

proc path_span {end} {
  set points [get_property $end points]
  expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}

# readies against reset assertion
# A ready falls through the asynchronous clear of its reset synchronizer's second stage, which OpenSTA
# times only with preset and clear arcs enabled. The SDC's hold false path from a reset pin would
# hide the earliest fall, so it is removed here. The figure is a delay and not a removal check.
if {$mode eq "func"} {
  set sta_preset_clear_arcs_enabled 1
  foreach pair $resets {
    unset_path_exceptions -hold -from [get_ports [lindex $pair 0]]
  }
  foreach pair $resets {
    lassign $pair reset ready
    foreach side {max min} scene {slow fast} corner {SS FF} {
      set ends [find_timing_paths -fall_from [get_ports $reset] -fall_to [get_ports $ready] -path_delay $side \
                  -scenes $scene -unconstrained -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] != 1} {
        puts "port_figures: FAIL: no path from the fall of $reset to the fall of $ready at $corner ($side)"
        exit 1
      }
      set pins [path_pins [lindex $ends 0]]
      set clear ""
      foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
        if {[string match -nocase {*set*clr*} [arc_role $from $to]]} {
          set clear [get_full_name $from]
        }
      }
      if {$clear eq ""} {
        report_checks -fall_from [get_ports $reset] -fall_to [get_ports $ready] -path_delay $side -scenes $scene \
          -unconstrained -digits 1
        puts "port_figures: FAIL: the path from $reset to $ready above crosses no preset or clear arc"
        exit 1
      }
      set from_driver [path_span [lindex $ends 0]]
      set from_pin [expr {$from_driver - [driver_delay $reset fall $scene $side]}]
      puts [format "port_figures: reset %s %s %s %s from_pin %.1f ps from_driver_input %.1f ps clear %s" \
              $reset $ready $corner $side $from_pin $from_driver $clear]
    }
  }
}

# scan enable
# Buffers and inverters between the pin and the endpoints are traced on every arc, so that the
# endpoints held by the functional mode's case analysis are counted as well.
set reached [get_fanout -from [get_ports $scan_enable] -endpoints_only -flat -trace_arcs all]
set classes [dict create scan_flop 0 clock_gate 0 macro_enable 0 other 0]
set others {}
foreach pin $reached {
  set instance [sta::Pin_instance $pin]
  if {$instance eq "NULL" || [get_full_name $instance] eq ""} {
    set class other
  } elseif {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    set class macro_enable
  } elseif {[get_property $pin lib_pin_name] eq "SE"} {
    if {[string match ICG* [get_property $instance ref_name]]} {
      set class clock_gate
    } else {
      set class scan_flop
    }
  } else {
    set class other
  }
  dict incr classes $class
  if {$class eq "other"} {
    lappend others [get_full_name $pin]
  }
}
if {[llength $reached] == 0} {
  puts "port_figures: FAIL: $scan_enable reaches no endpoint"
  exit 1
}
puts [format "port_figures: scan_enable %s %s endpoints %d scan_flop %d clock_gate %d macro_enable %d other %d" \
        $scan_enable $mode [llength $reached] [dict get $classes scan_flop] [dict get $classes clock_gate] \
        [dict get $classes macro_enable] [dict get $classes other]]
foreach pin [lrange $others 0 19] {
  puts "port_figures: scan_enable $scan_enable other endpoint $pin"
}

# no path from the held pin in the functional mode
if {$mode eq "func"} {
  set ends [find_timing_paths -from [get_ports $scan_enable] -path_delay min_max -unconstrained \
              -group_path_count 10 -endpoint_path_count 1]
  set held 0
  foreach pin $reached {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr held
    }
  }
  puts [format "port_figures: scan_enable %s func paths %d held_constant %d of %d" \
          $scan_enable [llength $ends] $held [llength $reached]]
  if {[llength $ends] > 0} {
    report_checks -from [get_ports $scan_enable] -path_delay min_max -unconstrained -digits 1
    puts "port_figures: FAIL: $scan_enable starts timed paths in the functional mode"
    exit 1
  }
  puts "port_figures: PASS"
  exit 0
}

# worst path to every endpoint from each edge of the pin, setup at SS and hold at FF
set path_limit 1000000
foreach side {max min} scene {slow fast} corner {SS FF} {
  set timed {}
  set rows {}
  foreach edge {rise fall} {
    set driver [driver_delay $scan_enable $edge $scene $side]
    set ends [find_timing_paths -${edge}_from [get_ports $scan_enable] -path_delay $side -scenes $scene \
                -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $ends] >= $path_limit} {
      puts "port_figures: FAIL: $path_limit paths from $scan_enable, the listing may be cut short"
      exit 1
    }
    foreach end $ends {
      set endpoint [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} {
        puts "port_figures: FAIL: no slack on the path from $scan_enable to $endpoint"
        exit 1
      }
      dict set timed $endpoint 1
      lappend rows [list $endpoint $slack [expr {[path_span $end] - $driver}] \
                      [get_name [get_property $end startpoint_clock]] $edge]
    }
  }
  if {[llength $rows] == 0} {
    puts "port_figures: FAIL: no $side path from $scan_enable at $corner"
    exit 1
  }
  set untimed [lmap pin $reached {
    set name [get_full_name $pin]
    if {[dict exists $timed $name]} continue
    set name
  }]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts [format "port_figures: scan_enable %s shift %s %s timed_endpoints %d untimed %d" \
          $scan_enable $check $corner [dict size $timed] [llength $untimed]]
  foreach name [lrange $untimed 0 19] {
    puts "port_figures: scan_enable $scan_enable shift $check untimed $name"
  }

  set by_slack [lsort -real -index 1 $rows]
  lassign [lindex $by_slack 0] endpoint slack span clock edge
  puts [format "port_figures: scan_enable %s shift %s %s worst_slack %.1f ps endpoint %s launch_clock %s pin_edge %s" \
          $scan_enable $check $corner $slack $endpoint $clock $edge]
  set listed {}
  foreach row $by_slack {
    lassign $row endpoint slack span clock edge
    if {[dict exists $listed $endpoint]} continue
    dict set listed $endpoint 1
    puts [format "port_figures: scan_enable %s shift %s %s rank %d slack %.1f ps endpoint %s launch_clock %s pin_edge %s" \
            $scan_enable $check $corner [dict size $listed] $slack $endpoint $clock $edge]
    if {[dict size $listed] == $worst_count} break
  }

  set by_span [lsort -real -index 2 $rows]
  if {$side eq "max"} {
    lassign [lindex $by_span end] endpoint slack span clock edge
    set extreme latest
  } else {
    lassign [lindex $by_span 0] endpoint slack span clock edge
    set extreme earliest
  }
  puts [format "port_figures: scan_enable %s shift %s %s from_pin %.1f ps endpoint %s launch_clock %s pin_edge %s" \
          $scan_enable $extreme $corner $span $endpoint $clock $edge]

  if {[llength $untimed] > 0} {
    puts "port_figures: FAIL: [llength $untimed] endpoints of $scan_enable have no $check path in the shift mode"
    exit 1
  }
}
puts "port_figures: PASS"
