set flow_dir [file dirname [file normalize [info script]]]
set stack_dir $::env(STACK_DIR)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
source $flow_dir/settings.tcl

# The platform's clock wire (51 ohm/um) is three times M5's, and the tree is routed on M5 and above.
set clock_wire_layer M5
set_thread_count $::env(THREADS)
file mkdir $reports

set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
set vt_tags {L R SL}

proc read_stack_lefs {} {
  global stack_dir macro_masters vt_tags
  read_lef $stack_dir/lef/asap7_tech_7m.lef
  foreach vt $vt_tags {
    read_lef $stack_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $stack_dir/lef/$master.lef
  }
}

# cell and macro Liberty of one process corner (SS, TT or FF); the macros have one view for all
proc liberty_files {process} {
  global stack_dir macro_masters
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                     OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                     SEQ_${vt}_${process}_nldm_220123.lib] {
      lappend files $stack_dir/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach master $macro_masters {
    lappend files $stack_dir/lib/NLDM/$master.lib
  }
  return $files
}

# slow corner only: every figure of the stages up to the tree is quoted at SS
proc read_slow_liberty {} {
  global stack_dir
  source $stack_dir/liberty_suppressions.tcl
  foreach file [liberty_files SS] {
    read_liberty $file
  }
}

# slow and fast corners for the stages after the tree
proc read_corner_liberty {} {
  global stack_dir
  source $stack_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} process {SS FF} {
    foreach file [liberty_files $process] {
      read_liberty -corner $corner $file
    }
  }
}

proc load_stage {odb_file} {
  read_stack_lefs
  read_db $odb_file
}

# The flow times one scenario for both modes: the functional SDC with the scan enable left free,
# so that the enable's fan-out gets a buffer tree and the scan paths get hold repair. Sign-off
# times a change of scan_en in the shift mode, where the input delay leaves 5 ns of the 10 ns
# period, so its setup here is bounded to that budget in place of the clk period, and its hold
# stays as in the shift mode.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_max_delay 5000 -from [get_ports scan_en]
}

# With scan_free 0 the functional SDC stands as written, as in sign-off's func mode.
proc load_timing_stage {odb_file {scan_free 1}} {
  global stack_dir
  load_stage $odb_file
  read_slow_liberty
  read_sdc_strict $::env(FLOW_SDC)
  if { $scan_free } {
    free_scan_enable
  }
  source $stack_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::env(FLOW_DONT_USE)
}

# The SDC is read as after the tree, so that clocks are propagated and the port budgets count
# from the mean arrival at the registers.
proc load_clocked_stage {odb_file {scan_free 1}} {
  global stack_dir clock_wire_layer
  load_stage $odb_file
  read_corner_liberty
  set ::clock_tree_built 1
  read_sdc_strict $::env(FLOW_SDC)
  if { $scan_free } {
    free_scan_enable
  }
  source $stack_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $::env(FLOW_DONT_USE)
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  puts "saved $results/$name.odb"
}

# A get_* query in the SDC that matches nothing is an error here, so that a stale
# constraint stops the flow instead of leaving a path unconstrained.
proc read_sdc_strict {sdc_file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::sdc_loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::sdc_loose_QUERY {*}$args]
      if { [llength $found] == 0 && [lsearch $args -quiet] < 0 } {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $sdc_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_loose_$query ::$query
  }
  if { $status } {
    error "read_sdc $sdc_file: $message"
  }
}

proc check_constrained {} {
  if { ![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks] } {
    error "timing setup is incomplete (check_setup above)"
  }
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  return $macros
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if { $open > 0 } {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if { ![check_power_grid -net $net] } {
      error "power grid of $net is not connected"
    }
  }
}

proc report_stage_timing {name {corners {}}} {
  global reports
  set report $reports/$name.timing.txt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  foreach corner $corners {
    puts "corner $corner"
    report_checks -scenes $corner -path_delay max -format slack_only -digits 1
    report_checks -scenes $corner -path_delay min -format slack_only -digits 1
  }
  puts "timing report in $report"
}
