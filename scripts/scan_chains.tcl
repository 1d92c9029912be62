source [file join [file dirname [info script]] .. flow scan.tcl]

set scan_chain_domains {0 core 1 core 2 core 3 core 4 link 5 link 6 link 7 ring}
# Only sync_2ff names a register stage1, so this finds the first stage of every synchronizer, reset
# synchronizers included.
set synchronizer_first_stage *.stage1*

# Long lists are reported one by one up to ten, and the rest as a count. fail is the caller's.
proc fail_each {messages} {
  foreach message [lrange $messages 0 9] {
    fail $message
  }
  if {[llength $messages] > 10} {
    fail "scan: [expr {[llength $messages] - 10}] more as above"
  }
}

# SCAN PATH
# The scan register or input port that drives a net, through any buffers and delay cells that repair put in the
# scan path. Gives the kind (flop, port, other or none), the object and the number of cells passed.
proc scan_source {net} {
  for {set passed 0} {$passed < 64} {incr passed} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port $bterm $passed]
        }
      }
      return [list none $net $passed]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
      return [list flop $inst $passed]
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return [list other $driver $passed]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none $driver $passed]
    }
  }
  return [list other $driver $passed]
}

# TRACING
# Gives each chain's flops in shift order, the cells passed between them and whether scan_in was reached.
proc trace_scan_chains {block} {
  set traced {}
  dict for {chain domain} $::scan_chain_domains {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "scan: scan_out\[$chain\] is missing or unconnected"
      continue
    }
    set cells {}
    set members {}
    set repeaters 0
    set reached "scan_out\[$chain\]"
    lassign [scan_source [$port getNet]] kind object passed
    while {$kind eq "flop"} {
      incr repeaters $passed
      set name [$object getName]
      if {[dict exists $members $name]} {
        set kind loop
        break
      }
      dict set members $name 1
      lappend cells $object
      set reached $name
      set input [[$object findITerm SCD] getNet]
      if {$input eq "NULL"} {
        set kind none
        break
      }
      lassign [scan_source $input] kind object passed
    }

    set complete 0
    switch $kind {
      port {
        incr repeaters $passed
        if {[$object getName] ne "scan_in\[$chain\]"} {
          fail "scan: chain $chain reaches [$object getName] instead of scan_in\[$chain\], from $reached"
        } elseif {![llength $cells]} {
          fail "scan: chain $chain holds no flops"
        } else {
          set complete 1
        }
      }
      loop {
        fail "scan: chain $chain runs in a loop through $name"
      }
      other {
        fail "scan: chain $chain leads back from $reached to [[$object getInst] getName]/[[$object getMTerm] getName]\
          ([[[$object getInst] getMaster] getName]), which is no scan register, buffer or delay cell"
      }
      none {
        fail "scan: chain $chain is undriven at $reached"
      }
    }
    set flops [lreverse [lmap cell $cells {$cell getName}]]
    dict set traced $chain [dict create flops $flops cells [lreverse $cells] repeaters $repeaters complete $complete]
  }
  return $traced
}

# CHAIN DESCRIPTION
# A header line for each chain and then its flops, one a line and indented, from scan_in to scan_out. Gives an
# empty dictionary when the file cannot be read.
proc read_chain_description {path} {
  if {![file isfile $path]} {
    fail "scan: the chain description $path is missing"
    return {}
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set described {}
  array set listed {}
  set chain ""
  set number 0
  set header {^chain (\d+) domain (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)$}
  foreach line $lines {
    incr number
    if {[regexp $header $line -> chain domain scan_in scan_out length]} {
      if {[dict exists $described $chain]} {
        fail "scan: $path describes chain $chain twice"
        return {}
      }
      if {$scan_in != $chain || $scan_out != $chain} {
        fail "scan: $path gives chain $chain the ports scan_in\[$scan_in\] and scan_out\[$scan_out\]"
      }
      dict set described $chain [dict create domain $domain length $length]
      set listed($chain) {}
    } elseif {$chain ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend listed($chain) $name
    } elseif {[string trim $line] ne ""} {
      fail "scan: $path line $number cannot be read: '$line'"
      return {}
    }
  }
  foreach chain [dict keys $described] {
    dict set described $chain flops $listed($chain)
  }
  if {[dict size $described] != [dict size $::scan_chain_domains]} {
    fail "scan: $path describes [dict size $described] chains, expected [dict size $::scan_chain_domains]"
  }
  dict for {chain entry} $described {
    set count [llength [dict get $entry flops]]
    if {[dict get $entry length] != $count} {
      fail "scan: $path gives chain $chain the length [dict get $entry length] and lists $count flops"
    }
    if {![dict exists $::scan_chain_domains $chain]} {
      fail "scan: $path describes chain $chain, which the design does not have"
    } elseif {[dict get $entry domain] ne [dict get $::scan_chain_domains $chain]} {
      fail "scan: $path puts chain $chain in the [dict get $entry domain] domain, expected\
        [dict get $::scan_chain_domains $chain]"
    }
  }
  return $described
}

proc write_chain_description {path traced} {
  set file [open $path w]
  dict for {chain entry} $traced {
    set flops [dict get $entry flops]
    puts $file "chain $chain domain [dict get $::scan_chain_domains $chain] scan_in\[$chain\] scan_out\[$chain\]\
      length [llength $flops]"
    foreach name $flops {
      puts $file "  $name"
    }
  }
  close $file
}

# RULES
# Every scan register is in exactly one traced chain, each chain holds flops of its own domain and does not end
# on a synchronizer's first stage, the chains of a domain are balanced, and the traced chains equal the
# description, flop for flop. Gives the traced chains.
proc check_scan_chains {block described} {
  set traced [trace_scan_chains $block]
  set total 0
  dict for {chain entry} $traced {
    set count [llength [dict get $entry flops]]
    incr total $count
    set repeaters [dict get $entry repeaters]
    puts [format "chain %d: %s, %d flops%s, %d %s in the scan path" $chain [dict get $::scan_chain_domains $chain] \
      $count [expr {[dict get $entry complete] ? "" : " until the break"}] $repeaters \
      [expr {$repeaters == 1 ? "buffer or delay cell" : "buffers and delay cells"}]]
  }

  # MEMBERSHIP
  set chains_of {}
  dict for {chain entry} $traced {
    foreach name [dict get $entry flops] {
      dict lappend chains_of $name $chain
    }
  }
  set registers 0
  set outside {}
  set repeated {}
  foreach inst [$block getInsts] {
    set input [$inst findITerm SCD]
    if {$input eq "NULL"} continue
    incr registers
    set name [$inst getName]
    if {[dict exists $chains_of $name]} {
      set chains [dict get $chains_of $name]
      if {[llength $chains] > 1} {
        lappend repeated "scan: $name is in [llength $chains] chains, [join $chains { and }]"
      }
      continue
    }
    set cause ""
    if {[$input getNet] eq "NULL"} {
      set cause ", its SCD unconnected"
    } else {
      lassign [scan_source [$input getNet]] kind object
      if {$kind eq "flop" && $object eq $inst} {
        set cause ", its SCD tied to its own Q"
      } elseif {$kind eq "flop"} {
        set cause ", its SCD driven by [$object getName]"
      }
    }
    lappend outside "scan: $name is in no chain$cause"
  }
  fail_each $outside
  fail_each $repeated
  puts "scan: [dict size $traced] chains traced with $total flops, $registers scan registers in the design"

  # DOMAINS AND ENDS
  # The domain is traced once for each clock net.
  set domain_of_clock {}
  set lengths {}
  dict for {chain entry} $traced {
    set expected [dict get $::scan_chain_domains $chain]
    set strays {}
    foreach cell [dict get $entry cells] {
      set clock [[$cell findITerm CLK] getNet]
      set key [expr {$clock eq "NULL" ? "" : [$clock getName]}]
      if {![dict exists $domain_of_clock $key]} {
        dict set domain_of_clock $key [expr {$clock eq "NULL" ? "" : [scan_domain $cell]}]
      }
      set domain [dict get $domain_of_clock $key]
      if {$domain ne $expected} {
        dict lappend strays $domain [$cell getName]
      }
    }
    dict for {domain names} $strays {
      set noun [expr {[llength $names] == 1 ? "flop" : "flops"}]
      set kind [expr {$domain eq "" ? "$noun clocked from no controller or ring mux" : "$domain $noun"}]
      fail "scan: chain $chain mixes the domains, [llength $names] $kind among its $expected flops, first\
        [lindex $names 0]"
    }
    set last [lindex [dict get $entry flops] end]
    if {$last ne "" && [string match $::synchronizer_first_stage $last]} {
      fail "scan: chain $chain ends on the synchronizer first stage $last"
    }
    if {[dict get $entry complete]} {
      dict lappend lengths $expected [llength [dict get $entry flops]]
    }
  }
  dict for {domain counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 2} {
      fail "scan: $domain chains are unbalanced, lengths $counts"
    }
  }

  # AGAINST THE DESCRIPTION
  if {![dict size $described]} {
    return $traced
  }
  set listed {}
  dict for {chain entry} $described {
    foreach name [dict get $entry flops] {
      dict lappend listed $name $chain
    }
  }
  set twice {}
  dict for {name chains} $listed {
    if {[llength $chains] > 1} {
      lappend twice "scan: $name is listed [llength $chains] times in the description, in chains [join $chains { and }]"
    }
  }
  fail_each $twice
  dict for {chain entry} $traced {
    if {![dict exists $described $chain]} {
      fail "scan: chain $chain is missing from the description"
      continue
    }
    set flops [dict get $entry flops]
    set written [dict get $described $chain flops]
    if {$flops eq $written} continue
    set other ""
    dict for {number listing} $described {
      if {$number != $chain && [dict get $listing flops] eq $flops} {
        set other $number
      }
    }
    if {$other ne ""} {
      fail "scan: chain $chain as traced is described as chain $other"
      continue
    }
    set position 0
    while {[lindex $flops $position] eq [lindex $written $position]} {
      incr position
    }
    set traced_flop [expr {$position < [llength $flops] ? [lindex $flops $position] : "no flop"}]
    set described_flop [expr {$position < [llength $written] ? [lindex $written $position] : "no flop"}]
    fail "scan: chain $chain differs from the description at position $position, traced $traced_flop, described\
      $described_flop ([llength $flops] flops traced, [llength $written] described)"
  }
  return $traced
}
