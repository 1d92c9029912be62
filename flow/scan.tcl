# FLOP REPLACEMENT
# The clock controllers and their synchronizers keep plain flops, because they must run during shift.
proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  }
  # Scan flops shift only in test mode. Driven by scan_en alone they shifted whenever a tester left scan_en high
  # after test_mode fell, which the RTL, with no chains, does not do.
  set shift_enable [odb::dbNet_create $block scan_shift_enable]
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_shift_enable_gate]
  [$gate findITerm A] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
  [$gate findITerm X] connect $shift_enable

  set replaced 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    if {[string match u_core_occ.* [$inst getName]] || [string match u_link_occ.* [$inst getName]]} {
      incr kept
      continue
    }
    # swapMaster refuses masters with more pins, so the scan flop is created beside the old one and takes its name.
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] "${name}_scan"]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    set inst $twin
    [$inst findITerm SCE] connect $shift_enable
    # Each flop shifts its own output until the chains are stitched after placement.
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $output
    }
    [$inst findITerm SCD] connect $output
    incr replaced
  }
  puts "scan: replaced $replaced flops, kept $kept in the clock controllers"
}

# CLOCK DOMAINS
# Follows a clock pin back through buffers, inverters and clock gates to the clock mux that roots it.
proc scan_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set name [$source getName]
    if {[string match u_core_occ.*u_clock_mux* $name]} {
      return core
    }
    if {[string match u_link_occ.*u_clock_mux* $name]} {
      return link
    }
    if {[string match u_ring_clock_mux* $name]} {
      return ring
    }
    set input ""
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# CHAIN STITCHING
# Chains 0 to 3 take the core domain, 4 to 6 the link domain and 7 the ring domain, each domain split into
# chains of equal length by location. A synchronizer's first stage is always followed by its second stage,
# so its output feeds nothing else and no chain ends on it.
proc stitch_scan_chains {description} {
  set block [ord::get_db_block]
  set chains_of {core {0 1 2 3} link {4 5 6} ring {7}}

  # A first stage is found by name, and its second stage as the flop that its output feeds.
  set elements {core {} link {} ring {}}
  set second_stages {}
  set first_stages {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || ![string match *_sync.stage1* [$inst getName]]} continue
    set partner ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        set partner [$iterm getInst]
      }
    }
    if {$partner eq ""} {
      error "scan: synchronizer stage [$inst getName] feeds no second stage"
    }
    dict set first_stages [$inst getName] $partner
    dict set second_stages [$partner getName] 1
  }

  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set name [$inst getName]
    if {[dict exists $second_stages $name]} continue
    set domain [scan_domain $inst]
    if {$domain eq ""} {
      error "scan: cannot trace the clock of $name to a controller or the ring mux"
    }
    set members [list $inst]
    if {[dict exists $first_stages $name]} {
      lappend members [dict get $first_stages $name]
    }
    lassign [$inst getLocation] x y
    dict lappend elements $domain [list $x $y $members]
  }

  set file [open $description w]
  dict for {domain chains} $chains_of {
    set list [lsort -integer -index 1 [dict get $elements $domain]]
    set count [llength $chains]
    set total 0
    foreach element $list {
      incr total [llength [lindex $element 2]]
    }

    # Bands of equal flop count from south to north, one for each chain.
    set groups {}
    set before 0
    foreach element $list {
      dict lappend groups [expr {min($count - 1, $before * $count / $total)}] $element
      incr before [llength [lindex $element 2]]
    }
    foreach chain $chains {
      set group [dict get $groups [lsearch $chains $chain]]

      # Serpentine through strips of 50 um, west to east and back, so that neighbours stay close.
      set strip [ord::microns_to_dbu 50.0]
      set keyed {}
      foreach element $group {
        lassign $element x y
        set row [expr {$y / $strip}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $element]
      }
      set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

      set flops {}
      foreach entry $ordered {
        lappend flops {*}[lindex $entry 2 2]
      }
      link_scan_chain $block $chain $flops
      puts $file "chain $chain domain $domain scan_in\[$chain\] scan_out\[$chain\] length [llength $flops]"
      foreach flop $flops {
        puts $file "  [$flop getName]"
      }
    }
  }
  close $file
}

proc link_scan_chain {block chain flops} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach flop $flops {
    set input [$flop findITerm SCD]
    $input disconnect
    $input connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # The RTL ties scan_out low, so the tie cell and any port buffer behind it go once nothing else uses them.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  remove_unloaded_drivers $old
}

proc remove_unloaded_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      odb::dbInst_destroy $driver
    } elseif {[string match sg13g2_buf_* $master]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      remove_unloaded_drivers $input
    }
  }
}
