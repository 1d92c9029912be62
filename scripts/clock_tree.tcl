set passed 0
set failed 0

proc judge {name value limit} {
  puts [format "FIGURE %s %.3f" $name $value]
  if {$value <= $limit} {
    incr ::passed
  } else {
    puts [format "FAIL %s is %.3f, over %.3f" $name $value $limit]
    incr ::failed
  }
}

proc give_up {message} {
  puts "FAIL $message"
  puts "$::passed passed, [expr {$::failed + 1}] failed"
  exit 1
}

# INPUTS
foreach name {ODB_FILE SDC_FILES LIB_FILES MODE CORNER ROLE CLOCKS MAX_SKEW_NS MAX_INSERTION_NS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach file [concat $::env(ODB_FILE) $::env(SDC_FILES) $::env(LIB_FILES)] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set role $::env(ROLE)

# DESIGN
suppress_message STA 1212
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(ODB_FILE)

# CONSTRAINTS
# The SDC may branch on the mode and corner as it does at sign-off.
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}

# Keep every clock-path slew limit that the SDC sets, since the timer has no query for it.
set slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::sdc_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock edges path_type side slew} {
  set name [sta::get_name $clock]
  set limit [sta::time_sta_ui $slew]
  if {$path_type eq "clk" && $side eq "max"} {
    if {![dict exists $::slew_limits $name] || $limit < [dict get $::slew_limits $name]} {
      dict set ::slew_limits $name $limit
    }
  }
  ::sta::sdc_slew_limit_clk $clock $edges $path_type $side $slew
}

foreach file $::env(SDC_FILES) {
  if {[catch {read_sdc $file} message]} {
    give_up "$file: $message"
  }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# PARASITICS
# At global route there is no extraction. ESTIMATE=global_route then times the tree on the flow's
# global-route estimate, which ranks trees against each other but is not a sign-off figure.
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "global_route"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -global_routing
  puts "parasitics: global-route estimate with the platform's RC"
} else {
  # Sign-off's extraction is read when it is newer than the database. Otherwise the flow's nominal rules are
  # extracted once a corner into WORK_DIR and scaled by RC_SCALE to that corner, because the long wires of the
  # clock trunks make insertion and skew follow the RC corner closely.
  proc fresh {file} {
    expr {[file readable $file] && [file mtime $file] >= [file mtime $::env(ODB_FILE)]}
  }

  set spef ""
  if {[info exists ::env(SPEF_FILE)]} {
    set spef $::env(SPEF_FILE)
  }
  if {[fresh $spef]} {
    puts "parasitics: $spef"
  } elseif {![info exists ::env(RCX_RULES)] || ![file readable $::env(RCX_RULES)] || ![info exists ::env(WORK_DIR)]
            || ![info exists ::env(RC_SCALE)] || ![string is double -strict $::env(RC_SCALE)]} {
    give_up "no parasitics: SPEF_FILE is missing or older than the database, and RCX_RULES, RC_SCALE or WORK_DIR is not given"
  } else {
    set scale $::env(RC_SCALE)
    set spef [file join $::env(WORK_DIR) $corner.spef]
    if {![fresh $spef]} {
      file mkdir $::env(WORK_DIR)
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
      write_spef $spef
    }
    if {![file readable $spef] || [catch {exec grep -q {^\*D_NET} $spef}]} {
      give_up "extraction found no routed net in $::env(ODB_FILE)"
    }
    puts "parasitics: $spef, RC of $::env(RCX_RULES) times $scale, since sign-off's are missing or older than the database"
  }

  # Signoff writes a flat layout's SPEF with its own divider, so take the file's.
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # A SPEF of another layout leaves nets of this one without parasitics, so no driver of a load may lack them.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set net [[sta::find_pin $name] net]
    if {$net eq "NULL"} {
      continue
    }
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        lappend unannotated $name
        break
      }
    }
    $pins finish
  }
  if {[llength $unannotated]} {
    give_up "$spef leaves [llength $unannotated] driven nets without parasitics, such as [lindex $unannotated 0]"
  }
}

# SINKS
# The controller's own flops sit ahead of its output mux, so they are no sinks of the domain's tree.
set controllers {}
if {[info exists ::env(CONTROLLERS)]} {
  set controllers $::env(CONTROLLERS)
}
set register_clock_pins [get_pins -hierarchical * -filter "is_register_clock==1"]

foreach clock_name $::env(CLOCKS) {
  if {[get_clocks -quiet $clock_name] eq ""} {
    give_up "the SDC of mode $mode has no clock $clock_name"
  }

  set sinks {}
  set left_out 0
  foreach pin $register_clock_pins {
    if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    regsub {/[^/]+$} [get_full_name $pin] {} instance
    set inside 0
    foreach controller $controllers {
      if {[string match "$controller.*" $instance] || [string match "$controller/*" $instance]} {
        set inside 1
      }
    }
    if {$inside} {
      incr left_out
    } else {
      lappend sinks $pin
    }
  }
  if {![llength $sinks]} {
    give_up "$clock_name reaches no register in mode $mode"
  }

  # ARRIVALS
  # The clock edge leaves the port at time 0, so the late rising arrival at a sink is its insertion delay.
  set earliest 1e9
  set latest -1e9
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      give_up "$clock_name has no rising arrival at [get_full_name $pin]"
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  puts "$clock_name: [llength $sinks] sinks, $left_out controller flops left out"
  puts [format "  earliest %.3f ns at %s" $earliest $earliest_pin]
  puts [format "  latest   %.3f ns at %s" $latest $latest_pin]
  judge "clock_skew_${clock_name}_${mode}_${role}_ns" [expr {$latest - $earliest}] $::env(MAX_SKEW_NS)
  judge "clock_insertion_${clock_name}_${mode}_${role}_ns" $latest $::env(MAX_INSERTION_NS)
}

# CLOCK TREE SLEW
# Every pin that a limited clock reaches counts: buffers, gates, muxes and register clock pins.
if {![dict size $slew_limits]} {
  puts "slew: the SDC of mode $mode sets no clock-path transition limit"
}
set worst {}
set over {}
dict for {clock_name limit} $slew_limits {
  dict set worst $clock_name 0.0
  dict set over $clock_name 0
}
if {[dict size $slew_limits]} {
  foreach pin [get_pins -hierarchical *] {
    foreach clock [get_property $pin clocks] {
      set clock_name [get_name $clock]
      if {![dict exists $slew_limits $clock_name]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > [dict get $worst $clock_name]} {
        dict set worst $clock_name $slew
      }
      if {$slew > [dict get $slew_limits $clock_name]} {
        dict incr over $clock_name
        if {[dict get $over $clock_name] <= 10} {
          puts [format "  %s slew %.3f ns at %s" $clock_name $slew [get_full_name $pin]]
        }
      }
    }
  }
}
dict for {clock_name limit} $slew_limits {
  puts [format "%s: %d clock-tree pins over %.3f ns" $clock_name [dict get $over $clock_name] $limit]
  judge "clock_slew_${clock_name}_${mode}_${role}_ns" [dict get $worst $clock_name] $limit
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
