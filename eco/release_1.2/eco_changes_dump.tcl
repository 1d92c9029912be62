foreach name {ECO_PICTURE_BASE ECO_PICTURE_ECO ECO_PICTURE_CHANGES} {
  if {![info exists ::env($name)]} {
    error "eco_changes_dump: $name is not set"
  }
}
foreach path [list $::env(ECO_PICTURE_BASE) $::env(ECO_PICTURE_ECO)] {
  if {![file exists $path]} {
    error "eco_changes_dump: no database $path"
  }
}

# READ
# The start database goes into a database object of its own, so that both blocks are open side by side.
read_db $::env(ECO_PICTURE_ECO)
set eco [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_PICTURE_BASE)
set base [[$base_db getChip] getBlock]
set dbu [expr {double([$eco getDbUnitsPerMicron])}]
if {[$base getDbUnitsPerMicron] != [$eco getDbUnitsPerMicron]} {
  error "eco_changes_dump: the two databases differ in their units"
}

proc um {box} {
  set values {}
  foreach value $box {
    lappend values [format %.3f [expr {$value / $::dbu}]]
  }
  return [join $values " "]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CELLS
# Fillers are counted apart, because the ECO takes them all out and places them again.
proc cells {block} {
  set found [dict create]
  set fillers [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set state [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$master getType] eq "CORE_SPACER"} {
      dict set fillers [$inst getName] $state
    } else {
      dict set found [$inst getName] [list $state [box_of $inst]]
    }
  }
  return [list $found $fillers]
}

lassign [cells $base] base_cells base_fillers
lassign [cells $eco] eco_cells eco_fillers

set added {}
set removed {}
set changed {}
dict for {name entry} $eco_cells {
  if {![dict exists $base_cells $name]} {
    lappend added $name
  } elseif {[lindex [dict get $base_cells $name] 0] ne [lindex $entry 0]} {
    lappend changed $name
  }
}
dict for {name entry} $base_cells {
  if {![dict exists $eco_cells $name]} {
    lappend removed $name
  }
}

# RENAMES
# A removed and an added cell of the same master, place and orientation whose names differ only in the
# register suffix of synthesis ($_DFF_P_, $_DFF_PN0_ and the like) are one cell renamed.
proc stem {name} {
  return [regsub {\$_DFF_[A-Z0-9]+_$} $name ""]
}

set removed_by_stem [dict create]
foreach name $removed {
  dict lappend removed_by_stem [stem $name] $name
}
set renamed {}
set still_added {}
foreach name $added {
  set key [stem $name]
  set match ""
  if {$key ne $name && [dict exists $removed_by_stem $key]} {
    foreach old [dict get $removed_by_stem $key] {
      if {[lindex [dict get $base_cells $old] 0] eq [lindex [dict get $eco_cells $name] 0]} {
        set match $old
        break
      }
    }
  }
  if {$match eq ""} {
    lappend still_added $name
  } else {
    lappend renamed [list $match $name]
    set index [lsearch -exact $removed $match]
    set removed [lreplace $removed $index $index]
  }
}
set added $still_added

set filler_changes 0
dict for {name state} $eco_fillers {
  if {![dict exists $base_fillers $name] || [dict get $base_fillers $name] ne $state} {
    incr filler_changes
  }
}
dict for {name state} $base_fillers {
  if {![dict exists $eco_fillers $name]} {
    incr filler_changes
  }
}

# WIRE SHAPES
# Every segment and via that the path iterator gives, plus the RECT patches of the detailed router, which it
# leaves out. Those follow the last point of the wire decoder, and their four offsets are read from the wire's
# own data because the decoder's getRect cannot be called from Tcl.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] {*}$box]
      } else {
        lappend shapes [list segment [[$shape getTechLayer] getName] {*}$box]
      }
    }
  }
  $::decoder begin $wire
  set point {0 0}
  while {[set opcode [$::decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT} {
      set point [$::decoder getPoint]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$::decoder getPoint_ext] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set index [$::decoder getJunctionId]
      lassign $point x y
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] left bottom right top
      lappend shapes [list rect [[$::decoder getLayer] getName] \
        [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
    }
  }
  return [lsort -unique $shapes]
}

# NETS
# A net of the ECO is rerouted when its shapes differ from those of the start's net of that name, or when the
# start has no such net and the ECO gives it wires. Each shape of a rerouted net is marked new or kept, and each
# net as edited (new, or its pins changed, renamed cells taken by their new names) or else as one that only
# the router changed.
set new_names [dict create]
foreach pair $renamed {
  dict set new_names {*}$pair
}

proc pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    set inst [[$iterm getInst] getName]
    if {[dict exists $::new_names $inst]} {
      set inst [dict get $::new_names $inst]
    }
    lappend names $inst/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

set rerouted {}
set new_nets 0
set edited_nets 0
set origins [dict create]
set wires [dict create]
foreach net [$eco getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set shapes [wire_shapes $net]
  set old [$base findNet $name]
  set old_shapes {}
  if {$old eq "NULL"} {
    if {![llength $shapes]} {
      continue
    }
    incr new_nets
  } else {
    set old_shapes [wire_shapes $old]
    if {$shapes eq $old_shapes} {
      continue
    }
  }
  lappend rerouted $name
  if {$old eq "NULL" || [pins $net] ne [pins $old]} {
    dict set origins $name edited
    incr edited_nets
  } else {
    dict set origins $name router
  }
  set kept [dict create]
  foreach shape $old_shapes {
    dict set kept $shape 1
  }
  set marked {}
  foreach shape $shapes {
    lappend marked [list [expr {[dict exists $kept $shape] ? "kept" : "new"}] {*}$shape]
  }
  dict set wires $name $marked
}
set removed_nets {}
foreach net [$base getNets] {
  if {![$net isSpecial] && [$eco findNet [$net getName]] eq "NULL"} {
    lappend removed_nets [$net getName]
  }
}

# DUMP
file mkdir [file dirname $::env(ECO_PICTURE_CHANGES)]
set out [open $::env(ECO_PICTURE_CHANGES) w]
set die [$eco getDieArea]
puts $out "die [um [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
foreach inst [$eco getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    puts $out "macro [$inst getName] [$master getName] [um [box_of $inst]]"
  } elseif {[$master getType] ne "CORE_SPACER"} {
    puts $out "cell [um [box_of $inst]]"
  }
}
foreach name $added {
  lassign [dict get $eco_cells $name] state box
  puts $out "added $name [lindex $state 0] [um $box]"
}
foreach name $removed {
  lassign [dict get $base_cells $name] state box
  puts $out "removed $name [lindex $state 0] [um $box]"
}
foreach pair $renamed {
  lassign $pair old new
  lassign [dict get $eco_cells $new] state box
  puts $out "renamed $old $new [lindex $state 0] [um $box]"
}
foreach name $changed {
  lassign [dict get $base_cells $name] old_state
  lassign [dict get $eco_cells $name] state box
  puts $out "changed $name [lindex $old_state 0] [lindex $state 0] [um $box]"
}
foreach name $removed_nets {
  puts $out "removed_net $name"
}
dict for {name shapes} $wires {
  puts $out "net $name [dict get $origins $name] [llength $shapes]"
  foreach shape $shapes {
    lassign $shape state kind layer x0 y0 x1 y1
    puts $out "wire $name $state $layer [um [list $x0 $y0 $x1 $y1]]"
  }
}
close $out

# COUNTS
proc plain {names} {
  return [string map {\\ ""} [join [lsort $names] " "]]
}
puts "eco_changes: cells added [llength $added]: [plain $added]"
puts "eco_changes: cells removed [llength $removed]: [plain $removed]"
puts "eco_changes: cells renamed [llength $renamed]"
foreach pair [lsort -index 1 $renamed] {
  puts "eco_changes:   [plain [lindex $pair 0]] -> [plain [lindex $pair 1]]"
}
puts "eco_changes: cells with another master or place [llength $changed]: [plain $changed]"
puts "eco_changes: fillers changed $filler_changes"
puts "eco_changes: nets rerouted [llength $rerouted] (new $new_nets, edited $edited_nets,\
  by the router alone [expr {[llength $rerouted] - $edited_nets}]): [plain $rerouted]"
foreach origin {edited router} {
  puts "eco_changes:   $origin: [plain [dict keys [dict filter $origins value $origin]]]"
}
puts "eco_changes: nets removed [llength $removed_nets]: [plain $removed_nets]"
puts "eco_changes: written $::env(ECO_PICTURE_CHANGES)"
