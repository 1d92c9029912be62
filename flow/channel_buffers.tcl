# CHANNEL BUFFERS
# The macros block Metal1 to Metal4, so a net that reaches two channels would cross a macro or run round the
# column. Each channel that a net enters gets its own buffer at its mouth, and the net between the buffers
# runs north-south in the logic west of the column.
set block [ord::get_db_block]
set ::column_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_macro [$inst getName]] &&
      ![string match *capture* [$inst getName]]} {
    lappend ::column_srams $inst
  }
}
set ::column_srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $::column_srams]
set ::column_west [tcl::mathfunc::min {*}[lmap inst $::column_srams {[$inst getBBox] xMin}]]

# An MX macro opens a channel above it, and an R0 macro faces the channel below it.
set ::channel_of [dict create]
set ::channel_mouths {}
foreach inst $::column_srams {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    lappend ::channel_mouths [list [$box yMax] [$box yMax]]
  } else {
    lset ::channel_mouths end 1 [$box yMin]
  }
  dict set ::channel_of [$inst getName] [expr {[llength $::channel_mouths] - 1}]
}

proc channel_at {inst} {
  if {[dict exists $::channel_of [$inst getName]]} {
    return [dict get $::channel_of [$inst getName]]
  }
  lassign [$inst getLocation] x y
  if {$x < $::column_west} {
    return west
  }
  set reach [ord::microns_to_dbu 20.0]
  set index 0
  foreach mouth $::channel_mouths {
    lassign $mouth bottom top
    if {$y >= $bottom - $reach && $y <= $top + $reach} {
      return $index
    }
    incr index
  }
  return west
}

set buffer_cell sg13g2_buf_4
set inserted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set clock 0
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {A_CLK CLK}} {
      set clock 1
      break
    }
    dict lappend loads [channel_at [$iterm getInst]] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set source [channel_at [$driver getInst]]
  if {$clock || [dict size $loads] < 2 && [lindex [dict keys $loads] 0] in [list west $source]} {
    continue
  }
  set net_name [$net getName]
  dict for {channel pins} $loads {
    if {$channel eq "west" || $channel eq $source} {
      continue
    }
    lassign [lindex $::channel_mouths $channel] bottom top
    set x [ord::dbu_to_microns [expr {$::column_west - [ord::microns_to_dbu 6.0]}]]
    set y [ord::dbu_to_microns [expr {($bottom + $top) / 2}]]
    insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins [lmap pin $pins {get_pins $pin}] \
      -location [list $x $y] -buffer_name channel_buffer_$inserted -net_name channel_net_$inserted
    incr inserted
  }
}
puts "channel buffers: $inserted inserted"

# TIE CELLS
# The placer can push a macro's tie cells far from their pins, into the keep-out or behind the column, where the
# legalizer finds no site. Each goes back to its pin, just past the strip kept clear along the pin edge.
set clearance [ord::microns_to_dbu 7.0]
set moved 0
foreach inst $::column_srams {
  set box [$inst getBBox]
  set facing_up [expr {[$inst getOrient] in {MX R180}}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set tie [$driver getInst]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {$facing_up ? [$box yMax] + $clearance : [$box yMin] - $clearance - [[$tie getMaster] getHeight]}]
    $tie setLocation $x $y
    incr moved
  }
}
puts "channel buffers: $moved tie cells moved to their pins"
