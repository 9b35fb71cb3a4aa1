# Scan chains stitched by location after a first global placement

# Follows a clock pin's net back through buffers, inverters and clock gates
# to the port that drives it.
proc clock_source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc is_single_input_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The end of a chain at its output port: either a scan flip-flop that already
# drives the port (through buffers or inverters), which stays the chain's last
# flip-flop, or the input of the cell next to a tie, which takes the output of
# the chain's last flip-flop.
proc chain_end {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan chains: no port $port_name"
  }
  set net [$bterm getNet]
  set sink_input ""
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      error "scan chains: $port_name has no driver"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan chains: $port_name is not driven by a cell"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop $inst]
    }
    if {![is_single_input_cell $inst]} {
      if {[regexp {^TIE} [[$inst getMaster] getName]] && $sink_input ne ""} {
        return [list input $sink_input]
      }
      error "scan chains: $port_name is driven by [$inst getName], neither a flip-flop nor a tie"
    }
    set sink_input [$inst findITerm A]
    set net [$sink_input getNet]
    if {$net ne "NULL" && [net_driver $net] eq "" && [llength [$net getBTerms]] == 0} {
      # a constant net that synthesis left without a tie cell
      return [list input $sink_input]
    }
  }
  error "scan chains: no end found behind $port_name"
}

proc connect_iterm {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan chains: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port_name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# Each chain is {NAME IN_PORT OUT_PORT CLOCK_PORT}. The flip-flops of one clock
# are ordered in a serpentine over horizontal strips and cut into as many
# pieces as that clock has chains, so that the chains come out equal in length
# and each keeps to one strip of the block.
proc stitch_scan_chains {chains strip_height report} {
  set block [ord::get_db_block]

  set ends [dict create]
  set fixed [dict create]
  foreach chain $chains {
    lassign $chain name in_port out_port clock
    set end [chain_end $out_port]
    dict set ends $name $end
    if {[lindex $end 0] eq "flop"} {
      dict set fixed [[lindex $end 1] getName] 1
    }
  }

  set by_clock [dict create]
  set skipped 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [dict exists $fixed [$inst getName]]} {
      continue
    }
    set clock [clock_source_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan chains: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend by_clock $clock [list $inst $x $y]
  }

  set strip [dbu $strip_height]
  set stream [open $report w]
  dict for {clock flops} $by_clock {
    set clock_chains [lsearch -all -inline -index 3 $chains $clock]
    if {[llength $clock_chains] == 0} {
      close $stream
      error "scan chains: [llength $flops] scan flip-flops on $clock, which has no chain"
    }
    set keyed {}
    foreach flop $flops {
      lassign $flop inst x y
      set row [expr {$y / $strip}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along [$inst getName] $inst]
    }
    set ordered [lmap entry [lsort -index 2 $keyed] {set entry}]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    set count [llength $ordered]
    set pieces [llength $clock_chains]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      lassign [lindex $clock_chains $piece] name in_port out_port
      set first [expr {$piece * $count / $pieces}]
      set last [expr {($piece + 1) * $count / $pieces - 1}]
      set members [lmap entry [lrange $ordered $first $last] {lindex $entry 3}]

      set previous [port_net $in_port]
      foreach inst $members {
        connect_iterm [$inst findITerm SI] $previous
        set previous [output_net $inst]
      }
      lassign [dict get $ends $name] kind end
      if {$kind eq "flop"} {
        connect_iterm [$end findITerm SI] $previous
        lappend members $end
      } else {
        connect_iterm $end $previous
      }

      puts $stream "chain $name clock $clock length [llength $members]"
      foreach inst $members {
        puts $stream [$inst getName]
      }
      puts "scan chain $name on $clock: [llength $members] flip-flops from $in_port to $out_port"
    }
  }
  close $stream

  foreach chain $chains {
    lassign $chain name in_port out_port clock
    if {![dict exists $by_clock $clock]} {
      error "scan chains: chain $name has no flip-flops on $clock"
    }
  }
}
