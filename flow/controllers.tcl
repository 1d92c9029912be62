# CLOCK CONTROLLERS
# Each controller is moved beside its clock pin after global placement, so its tree starts at the pin and its
# own flops stay off the register tree. The placer alone pulls the core controller to the test pins on the west
# edge. The group is the controller's named cells and every cell whose nets reach only the group, the pins or
# the clock, which takes in the unnamed next-state gates. The detailed placer then legalizes them.
proc controller_cells {block prefix} {
  set group [dict create]
  foreach inst [$block getInsts] {
    if {[string match $prefix [$inst getName]]} {
      dict set group [$inst getName] $inst
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [dict values $group] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
          continue
        }
        foreach other [$net getITerms] {
          set candidate [$other getInst]
          if {[dict exists $group [$candidate getName]] || [[$candidate getMaster] isBlock]} {
            continue
          }
          set inside 1
          foreach candidate_iterm [$candidate getITerms] {
            set candidate_net [$candidate_iterm getNet]
            if {$candidate_net eq "NULL" || [$candidate_net getSigType] ne "SIGNAL"} {
              continue
            }
            foreach reached [$candidate_net getITerms] {
              if {[$reached getInst] ne $candidate && ![dict exists $group [[$reached getInst] getName]]} {
                set inside 0
              }
            }
          }
          if {$inside} {
            dict set group [$candidate getName] $candidate
            set grown 1
          }
        }
      }
    }
  }
  return [dict values $group]
}

proc move_controller {prefix pin_name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [[$block findBTerm $pin_name] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set inset [ord::microns_to_dbu 10.0]
  if {[$pin yMin] > [$core yMax]} {
    set y [expr {[$core yMax] - $inset}]
  } else {
    set y [expr {[$core yMin] + $inset}]
  }
  set cells [controller_cells $block $prefix]
  if {[llength $cells] < 10} {
    error "controllers: only [llength $cells] cells match $prefix"
  }
  foreach inst $cells {
    $inst setLocation $x $y
  }
  puts "controllers: [llength $cells] cells of $prefix moved beside $pin_name"
}

move_controller u_core_occ.* clk_core
move_controller u_link_occ.* clk_link
