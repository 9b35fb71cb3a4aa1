# Scan swap: plain flip-flops become their scan twins
source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

# The kit's scan flip-flops add SE and SI to the pins of their plain twins,
# so the master cannot be swapped in place. Each flop is rebuilt under its
# own name on its own nets, in its placement group. Until the chains are
# stitched after a first placement, SI reads the flop's own QN, which ties
# the input without one tie net across the block. With SE low the loop has
# no effect.
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net on the scan enable port $scan_enable_port"
}

proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> drive tag]} {
    return SDFH${drive}_ASAP7_75t_$tag
  }
  if {[regexp {^DFFLQN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> drive tag]} {
    return SDFL${drive}_ASAP7_75t_$tag
  }
  return ""
}

# Synchronizer stages stay plain flip-flops. They are found by their
# hierarchy names, which the settings give as patterns.
set kept_names [dict create]
foreach pattern $scan_skip_patterns {
  foreach cell [get_cells -quiet $pattern] {
    dict set kept_names [[sta::sta_to_db_inst $cell] getName] 1
  }
}

set swapped 0
set kept {}
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin_name [scan_twin $master_name]
  if {$twin_name eq ""} {
    if {[regexp {^DFF} $master_name]} {
      lappend left "[$inst getName] $master_name"
    }
    continue
  }
  set name [$inst getName]
  if {[dict exists $kept_names $name]} {
    lappend kept $name
    continue
  }
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $twin_name] "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" && $pin eq "QN"} {
      set net [odb::dbNet_create $block "${name}_scan_qn"]
    }
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SI] connect [[$twin findITerm QN] getNet]
  [$twin findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

puts "scan swap: $swapped flip-flops swapped, [llength $kept] kept by name"
foreach name $kept {
  puts "  kept $name"
}
if {[llength $left] > 0} {
  foreach entry $left {
    puts "  no scan twin: $entry"
  }
  error "[llength $left] flip-flops have no scan twin"
}

run_hook scan_swap
save_stage 2_scan
