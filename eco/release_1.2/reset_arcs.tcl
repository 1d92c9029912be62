set passed 0
set failed 0

proc give_up {message} {
  puts "FAIL $message"
  puts "$::passed passed, [expr {$::failed + 1}] failed"
  exit 1
}

proc fail {message} {
  puts "FAIL $message"
  incr ::failed
}

# INPUTS
foreach name {ODB_FILE SDC_FILES LIB_FILES MODE CORNER ROLE} {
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
set held_modes {}
if {[info exists ::env(HELD_MODES)]} {
  set held_modes $::env(HELD_MODES)
}
set held [expr {$mode in $held_modes}]

# RESET PINS
# RESET_PINS names them directly. Otherwise they are the reset pins of the registers in the ECO's change list.
# A moved register is looked up by its released name, which the ECO keeps, or by the patched netlist's, which
# an earlier ECO run gave it, and exactly one of the two must be in the database.
if {[info exists ::env(RESET_PINS)] && [string trim $::env(RESET_PINS)] ne ""} {
  set reset_pins [lmap name $::env(RESET_PINS) {list $name}]
  set origin RESET_PINS
} else {
  if {![info exists ::env(RESET_CHANGES)] || ![file readable $::env(RESET_CHANGES)]} {
    give_up "neither RESET_PINS nor a readable RESET_CHANGES is given"
  }
  set origin $::env(RESET_CHANGES)
  set changes [interp create -safe]
  set channel [open $origin]
  set text [read $channel]
  close $channel
  if {[catch {$changes eval $text} message] || [catch {
        set resets [$changes eval {set eco_resets}]
        set splits [$changes eval {set eco_splits}]
      } message]} {
    give_up "$origin: $message"
  }
  interp delete $changes
  set reset_pins {}
  foreach move $resets {
    lappend reset_pins [list "[lindex $move 0]/RESET_B" "[lindex $move 1]/RESET_B"]
  }
  foreach split $splits {
    lappend reset_pins [list "[lindex $split 0]/RESET_B"]
  }
}
if {![llength $reset_pins]} {
  give_up "$origin names no reset pin"
}
puts "[llength $reset_pins] reset pins from $origin, [expr {$held ? "held inactive" : "timed"}] in mode $mode"

# DESIGN
suppress_message STA 1212
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(ODB_FILE)

# PARASITICS
# Sign-off's extraction is read when it is newer than the database. Otherwise the flow's nominal rules are
# extracted once a corner into WORK_DIR and scaled by RC_SCALE to that corner.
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
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

# CONSTRAINTS
# The SDC is read as sign-off reads it, on the extracted layout with clock_tree_built set, so that the reset
# pins' budgets in shift count from the mean arrival of scan_clk. Read before the tree, they would count from
# the port and take its insertion delay off every removal slack.
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
foreach file $::env(SDC_FILES) {
  if {[catch {read_sdc $file} message]} {
    give_up "$file: $message"
  }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# An arrival asked for in the SDC leaves the timer with reduced net models from before the SDC's loads, so the
# parasitics are read again, as at sign-off.
read_parasitics $spef

# The four clocks are unrelated and every crossing has a bound, so the note on their common period is dropped.
suppress_message STA 1010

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

# RECOVERY AND REMOVAL AT EACH PIN
proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}
}

set worst [dict create recovery {} removal {}]
foreach names $reset_pins {
  set found {}
  foreach name $names {
    if {[sta::find_pin $name] ne "NULL"} {
      lappend found $name
    }
  }
  if {![llength $found]} {
    fail "[join $names " or "] is not in the database"
    continue
  }
  if {[llength $found] > 1} {
    fail "both [join $found " and "] are in the database"
    continue
  }
  set name [lindex $found 0]
  set pin [sta::find_pin $name]
  set value [sta::pin_sim_logic_value $pin]

  foreach {side check} {max recovery min removal} {
    set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 100 -endpoint_path_count 100 -sort_by_slack]
    set checked [lmap end $ends {if {[$end check_role] ne $check} continue; set end}]

    # Held modes: the pin must not switch, so any arc found is judged only for a miss
    if {$held} {
      foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < 0} {
          fail [format "%s %s in %s at %s misses by %.3f ns, from %s" $name $check $mode $role $slack \
            [get_full_name [get_property $end startpoint]]]
        }
      }
      continue
    }

    if {![llength $checked]} {
      if {$value in {0 1}} {
        set reason "the pin is constant $value"
      } elseif {![llength $ends]} {
        set reason "no path ends there"
      } else {
        set reason "only [llength $ends] path ends of other kinds"
      }
      fail "$name has no $check check in $mode at $role ($reason)"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set line [format "  %-44s %-8s %7.3f ns  %-8s from %s" $name $check $slack \
      [clock_name [get_property $end endpoint_clock]] [get_full_name [get_property $end startpoint]]]
    if {[$end check_role] ne $check} {
      append line " ([$end check_role])"
    }
    puts $line
    if {[dict get $worst $check] eq "" || $slack < [dict get $worst $check]} {
      dict set worst $check $slack
    }
    if {$slack < 0} {
      fail [format "%s %s in %s at %s is %.3f ns" $name $check $mode $role $slack]
    } else {
      incr passed
    }
  }

  if {$held} {
    if {$value eq "1"} {
      puts [format "  %-44s constant 1" $name]
      incr passed
    } elseif {$value eq "0"} {
      fail "$name is held at 0 in $mode, so its register stays in reset"
    } else {
      fail "$name is not constant in $mode, which holds the resets inactive"
    }
  }
}

foreach check {recovery removal} {
  if {[dict get $worst $check] ne ""} {
    puts [format "FIGURE reset_%s_slack_%s_%s_ns %.3f" $check $mode $role [dict get $worst $check]]
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
