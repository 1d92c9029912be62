set passed 0
set failed 0

proc give_up {message} {
  puts "FAIL $message"
  puts "$::passed passed, [expr {$::failed + 1}] failed"
  exit 1
}

# INPUTS
foreach name {ODB_FILE SDC_FILES LIB_FILES MODE CORNER ROLE PHY_CLOCK PHY_INPUTS PHY_OUTPUTS PHY_INPUT_DELAY PHY_OUTPUT_DELAY} {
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

# The SDC is read before the clocks are propagated and without clock_tree_built, so that at_mean_arrival gives
# the port clock alone and the PHY budgets below can replace its port delays.
foreach file $::env(SDC_FILES) {
  if {[catch {read_sdc $file} message]} {
    give_up "$file: $message"
  }
}

set clock $::env(PHY_CLOCK)
if {[get_clocks -quiet $clock] eq ""} {
  give_up "the SDC of mode $mode has no clock $clock"
}
set inputs [get_ports -quiet $::env(PHY_INPUTS)]
set outputs [get_ports -quiet $::env(PHY_OUTPUTS)]
if {![llength $inputs] || ![llength $outputs]} {
  give_up "no port matches $::env(PHY_INPUTS) or $::env(PHY_OUTPUTS)"
}
if {[[lindex [get_clocks $clock] 0] is_propagated]} {
  give_up "the SDC propagates $clock itself, so its port delays may count from a register"
}

# PHY BUDGETS AT THE CLOCK PIN
lassign $::env(PHY_INPUT_DELAY) input_min input_max
lassign $::env(PHY_OUTPUT_DELAY) output_min output_max
set_input_delay -clock $clock -min $input_min $inputs
set_input_delay -clock $clock -max $input_max $inputs
set_output_delay -clock $clock -min $output_min $outputs
set_output_delay -clock $clock -max $output_max $outputs
puts "$clock at its port: input delay $input_min to $input_max ns, output delay $output_min to $output_max ns"

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# PARASITICS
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

# WORST SLACK PER DIRECTION
foreach {direction side check} {input max setup input min hold output max setup output min hold} {
  set name "phy_${direction}_${check}_slack_${mode}_${role}_ns"
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $inputs -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $outputs -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  }
  if {![llength $paths]} {
    puts "FAIL $name: no timed path"
    incr failed
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "FIGURE %s %.3f" $name $slack]
  puts "  [llength $paths] paths, worst from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  if {$slack >= 0} {
    incr passed
  } else {
    puts [format "FAIL %s is %.3f" $name $slack]
    incr failed
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
