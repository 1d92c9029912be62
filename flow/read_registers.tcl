# READ REGISTERS
# Clock to A_DOUT takes 5.5 ns at the slow corner, so each read must go straight into a register beside its
# pin. The placer keeps the registers out of the channels and pulls them west to the bank mux. They are moved
# back beside their pins with the gates between pin and register and their own tie cells. Detailed placement
# then legalizes them in the channel.
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu 8.0]

proc read_path {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        return [list $inst]
      }
      continue
    }
    if {$depth == 0} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set path [read_path [$output getNet] [expr {$depth - 1}]]
        if {[llength $path] > 0} {
          return [concat [list $inst] $path]
        }
      }
    }
  }
  return {}
}

proc own_ties {inst} {
  set ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] &&
        [llength [$net getITerms]] == 2} {
      lappend ties [$driver getInst]
    }
  }
  return $ties
}

set registers 0
set upsized 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set facing_up [expr {[$macro getOrient] in {MX R180}}]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set path [read_path [$iterm getNet] 3]
    if {[llength $path] == 0} {
      puts "read registers: no register within three gates of [$macro getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {$facing_up ? [$box yMax] + $clearance : [$box yMin] - $clearance - [ord::microns_to_dbu 3.78]}]
    foreach inst $path {
      $inst setLocation $x $y
      foreach tie [own_ties $inst] {
        $tie setLocation $x $y
      }
    }

    # The register then drives the 784 um back to the bank mux. Routed, that net reached 450 fF, over the
    # 300 fF that a drive-1 flop may take, so the register gets drive 2 (600 fF).
    set register [lindex $path end]
    set stronger [string map {_1 _2} [[$register getMaster] getName]]
    if {[string match *_1 [[$register getMaster] getName]] && [set master [[ord::get_db] findMaster $stronger]] ne "NULL"} {
      $register swapMaster $master
      incr upsized
    }
    incr registers
  }
}
puts "read registers: $registers moved beside their pins, $upsized of them to drive 2"
