proc give_up {message} {
  puts "FAIL $message"
  exit 1
}

set started [clock milliseconds]

# INPUTS
if {![info exists ::env(ODB_FILE)] || $::env(ODB_FILE) eq ""} {
  give_up "ODB_FILE is not set"
}
if {![file readable $::env(ODB_FILE)]} {
  give_up "$::env(ODB_FILE) is missing"
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
set tolerance [expr {int($units)}]

# SRAM COLUMN
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set column {}
set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  incr found
  if {[$inst isPlaced] && abs([[$inst getBBox] xMax] - [$core xMax]) <= $tolerance} {
    lappend column $inst
  }
}
if {![llength $column]} {
  give_up "no placed $sram_master against the core's east edge ($found in the design)"
}
set column_west [tcl::mathfunc::min {*}[lmap inst $column {[$inst getBBox] xMin}]]
puts "SRAM column: [llength $column] of $found $sram_master, west edge at [format %.2f [expr {$column_west / $units}]] um"

# CHANNELS
# Soft blockages that span the column keep global placement out of the channels.
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && abs([$box xMin] - $column_west) <= $tolerance &&
      abs([$box xMax] - [$core xMax]) <= $tolerance} {
    lappend channels [list [$box yMin] [$box yMax]]
  }
}
set channels [lsort -integer -index 0 $channels]
if {![llength $channels]} {
  give_up "no soft placement blockage spans the SRAM column, so there is no channel"
}

# Every pin of a macro lies on one long edge, and the macro belongs to the channel beyond that edge.
set facing [dict create]
set channel_macros [lrepeat [llength $channels] {}]
foreach inst $column {
  set box [$inst getBBox]
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pin_y [lindex [$iterm getAvgXY] 2]
    }
  }
  set facing_up [expr {[tcl::mathop::+ {*}$pin_y] / double([llength $pin_y]) > ([$box yMin] + [$box yMax]) / 2.0}]
  set index 0
  foreach channel $channels {
    lassign $channel bottom top
    if {$facing_up && abs($bottom - [$box yMax]) <= $tolerance || !$facing_up && abs($top - [$box yMin]) <= $tolerance} {
      dict set facing [$inst getName] $index
      lset channel_macros $index end+1 $inst
    }
    incr index
  }
  if {![dict exists $facing [$inst getName]]} {
    give_up "[$inst getName] has its pins [expr {$facing_up ? "north" : "south"}] but no channel there"
  }
}

set names {}
set index 0
foreach macros $channel_macros {
  if {![llength $macros]} {
    lassign [lindex $channels $index] bottom top
    give_up "the channel from [format %.2f [expr {$bottom / $units}]] um faces no SRAM pin edge"
  }
  set store ""
  set numbers {}
  foreach inst $macros {
    if {[regexp {u_(\w+?)_store\.u_sram_(\d+)} [$inst getName] -> store number]} {
      lappend numbers $number
    }
  }
  if {[llength $numbers] == [llength $macros]} {
    lappend names [join [concat $store [lsort -integer $numbers]] _]
  } else {
    lappend names channel_$index
  }
  lassign [lindex $channels $index] bottom top
  puts [format "channel %s from %.2f to %.2f um: %s" [lindex $names end] [expr {$bottom / $units}] [expr {$top / $units}] \
    [join [lmap inst $macros {string map {.u_macro ""} [$inst getName]}] ", "]]
  incr index
}

# ROUTING SUPPLY
# The east-west layers are counted at their pitch across the channel, before any router adjustment.
set tracks_per_um 0.0
set supply {}
foreach name {Metal3 Metal5} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
    give_up "$name is not a horizontal routing layer of the technology"
  }
  set tracks [expr {$units / [$layer getPitchY]}]
  set tracks_per_um [expr {$tracks_per_um + $tracks}]
  lappend supply "$name [format %.2f $tracks]"
}
puts "tracks per um east-west: [join $supply {, }], [format %.2f $tracks_per_um] in all"

# PLACEMENT
# Unplaced cells sit at the origin and would count every net of the channel as crossing its mouth.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  give_up "$unplaced instances are not placed"
}

# PIN ZONES
# A cell belongs to a channel when its pin lies east of the column's west edge between the facing macros.
proc zone_of {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::facing [$inst getName]]} {
    return [dict get $::facing [$inst getName]]
  }
  lassign [$iterm getAvgXY] valid x y
  if {$x < $::column_west} {
    return outside
  }
  set index 0
  foreach channel $::channels {
    lassign $channel bottom top
    if {$y >= $bottom && $y <= $top} {
      return $index
    }
    incr index
  }
  return outside
}

set candidates [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $facing [$inst getName]]} {
    set inside 1
  } else {
    set box [$inst getBBox]
    set inside [expr {[$box xMax] > $column_west && [$box xMin] < [$core xMax]}]
  }
  if {!$inside} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
      dict set candidates [$net getName] $net
    }
  }
}

# TRACING
# Read data may leave the channel from a register beside the macro, and write data may enter it through a
# buffer there, so a net at the mouth is traced through the cells of its channel to what it serves.
proc read_source {inst channel depth} {
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || $sequential && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {[dict exists $::facing [[$driver getInst] getName]]} {
      if {[string match A_DOUT* [[$driver getMTerm] getName]]} {
        return 1
      }
    } elseif {$depth > 0 && [zone_of $driver] eq $channel && [read_source [$driver getInst] $channel [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Returns the macros, "register" for a data or enable input of a register, and "scan" for a scan input.
proc served_by {load channel depth} {
  set inst [$load getInst]
  set master [$inst getMaster]
  if {[dict exists $::facing [$inst getName]]} {
    return [list [$inst getName]]
  }
  if {[[$load getMTerm] getSigType] eq "CLOCK"} {
    return {}
  }
  if {[$master isSequential]} {
    return [expr {[[$load getMTerm] getName] in {SCD SCE} ? "scan" : "register"}]
  }
  if {$depth == 0 || [zone_of $load] ne $channel} {
    return {}
  }
  set served {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach next [[$output getNet] getITerms] {
        if {[$next isInputSignal]} {
          lappend served {*}[served_by $next $channel [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $served]
}

# A tie cell has an output and no signal input.
proc is_tie {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  foreach mterm [[[$driver getInst] getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      return 0
    }
  }
  return 1
}

# NETS AT THE MOUTHS
set categories {read write register scan clock tie other}
set counts [dict create]
for {set index 0} {$index < [llength $channels]} {incr index} {
  foreach category [concat $categories shared] {
    dict set counts $index $category 0
  }
}
set listing {}
dict for {name net} $candidates {
  set zones [dict create]
  if {[llength [$net getBTerms]]} {
    dict set zones outside {}
  }
  foreach iterm [$net getITerms] {
    dict lappend zones [zone_of $iterm] $iterm
  }
  if {[dict size $zones] < 2} {
    continue
  }
  dict for {channel pins} $zones {
    if {$channel eq "outside"} {
      continue
    }
    set read 0
    set served {}
    foreach iterm $pins {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[dict exists $facing [$inst getName]]} {
          set read [expr {$read || [string match A_DOUT* [[$iterm getMTerm] getName]]}]
        } else {
          set read [expr {$read || [read_source $inst $channel 4]}]
        }
      } elseif {[$iterm isInputSignal]} {
        lappend served {*}[served_by $iterm $channel 4]
      }
    }
    set macros [lsearch -all -inline -not -regexp [lsort -unique $served] {^(register|scan)$}]
    if {[is_tie $net]} {
      set category tie
    } elseif {[$net getSigType] eq "CLOCK" || [lsearch -exact [lmap iterm $pins {[$iterm getMTerm] getSigType}] CLOCK] >= 0} {
      set category clock
    } elseif {$read} {
      set category read
    } elseif {[llength $macros]} {
      set category write
      if {[llength $macros] > 1} {
        dict set counts $channel shared [expr {[dict get $counts $channel shared] + 1}]
      }
    } elseif {"register" in $served} {
      set category register
    } elseif {"scan" in $served} {
      set category scan
    } else {
      set category other
    }
    dict set counts $channel $category [expr {[dict get $counts $channel $category] + 1}]
    set outside [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - [llength $pins]}]
    lappend listing [list [lindex $names $channel] $category $name [llength $pins] $outside \
      [join [lsort -unique [lmap iterm $pins {string cat [[[$iterm getInst] getMaster] getName] / [[$iterm getMTerm] getName]}]] ,]]
  }
}

if {[info exists ::env(LIST_FILE)] && $::env(LIST_FILE) ne ""} {
  set file [open $::env(LIST_FILE) w]
  puts $file "# channel category net pins_inside pins_outside masters_and_pins_inside"
  foreach line [lsort -index 0 [lsort -index 1 [lsort -index 2 $listing]]] {
    puts $file [join $line " "]
  }
  close $file
}

# REPORT
set figures {}
set empty {}
set total 0
dict for {index count} $counts {
  lassign [lindex $channels $index] bottom top
  set width [expr {($top - $bottom) / $units}]
  set nets [tcl::mathop::+ {*}[lmap category $categories {dict get $count $category}]]
  set load [expr {100.0 * $nets / ($width * $tracks_per_um)}]
  set name [lindex $names $index]
  set parts [lmap category $categories {format "%s %d" $category [dict get $count $category]}]
  lset parts 1 "[lindex $parts 1] ([dict get $count shared] to both macros)"
  puts [format "%-12s %7.2f um %5d nets %6.1f%% load: %s" $name $width $nets $load [join $parts ", "]]
  lappend figures "FIGURE channel_${name}_width_um [format %.2f $width]" "FIGURE channel_${name}_nets $nets" \
    "FIGURE channel_${name}_load_pct [format %.1f $load]"
  incr total $nets
  if {!$nets} {
    lappend empty $name
  }
}
puts [join $figures \n]
puts "FIGURE channel_nets_total $total"
puts [format "channel nets: %d channels, %d nets at the mouths in %.1f s" [llength $channels] $total \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $empty]} {
  give_up "no net crosses the mouth of [join $empty {, }]"
}
