# SRAM ANTENNA DIODES
# The SRAM abstract carries no antenna figures, so the router's antenna repair cannot see a long wire into a
# macro input or out of a macro output. A diode goes beside every macro input that a logic net drives and
# beside every gate that a macro output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set strip [ord::microns_to_dbu 7.0]
set diodes 0

proc add_diode {block master net x y} {
  set name "sram_diode_$::sram_diode_count"
  incr ::sram_diode_count
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
set ::sram_diode_count 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set facing_up [expr {[$inst getOrient] eq "MX"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {$facing_up ? [$box yMax] + $strip : [$box yMin] - $strip - [$diode_master getHeight]}]
      add_diode $block $diode_master $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          lassign [[$load getInst] getLocation] x y
          add_diode $block $diode_master $net $x $y
        }
      }
    }
  }
}
puts "sram antennas: $::sram_diode_count diodes"

global_connect
detailed_placement
