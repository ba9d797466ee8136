# An ECO on the final database of the release before it: the patched cones in, the old ones out, the
# new cells placed beside their loads with every release cell locked, timing repaired on the new nets
# only, and the touched nets routed again. New cells and nets take the ECO's name as a prefix.

source flow/scripts/load.tcl
source eco/scripts/legalize.tcl
set eco_build $::env(ECO_BUILD)
set prefix $::env(ECO_NAME)
set reports $eco_build/reports
file mkdir $reports

read_corners
read_db $::env(RELEASE_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_parasitics
set_flow_dont_use
free_hold_buffers
set block [ord::get_db_block]
set db [ord::get_db]

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Release cells, with their placement status, before any change
remove_fillers
set release_status {}
foreach inst [$block getInsts] {
  dict set release_status [$inst getName] [$inst getPlacementStatus]
}
puts "eco: [dict size $release_status] release cells without fillers"
set channel [open $reports/eco_release_cells.txt w]
foreach name [dict keys $release_status] {
  puts $channel $name
}
close $channel

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Cone file from cones.tcl
set registers {}
set cells {}
set pins {}
set leaves {}
set sinks {}
proc register {name master clock} {
  lappend ::registers [list $name $master $clock]
}
proc cell {name master} {
  dict set ::cells $name $master
}
proc pin {cell pin net} {
  lappend ::pins [list $cell $pin $net]
}
proc leaf {net kind args} {
  dict set ::leaves $net [list $kind {*}$args]
}
proc sink {inst pin net} {
  lappend ::sinks [list $inst $pin $net]
}
source $::env(CONE_FILE)
puts "eco: [llength $registers] new registers, [dict size $cells] cone cells, [dict size $leaves] leaf nets, [llength $sinks] changed pins"

set added {}
set touched {}

# New registers become scan flops (SDFHx1 for DFFHQNx1, as the scan stage of the flow swaps them).
# Each is clocked from the leaf of the nearest register that hangs on the same clock net of the
# patched netlist with no clock gate between. Its place is settled below with the other new cells.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set new_registers {}
foreach entry $registers {
  lassign $entry name master clock
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    error "no scan twin for $name ($master)"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [escaped $name]]
  lappend added $inst
  dict set new_registers $name $clock
}

# Cells and their nets
set nets {}
set instances {}
proc eco_net {name} {
  global nets block prefix
  if {![dict exists $nets $name]} {
    set net [odb::dbNet_create $block "${prefix}_net_[dict size $nets]"]
    dict set nets $name $net
  }
  return [dict get $nets $name]
}
foreach {name master} $cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_[regsub -all {[^A-Za-z0-9_]} $name _]"]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  dict set instances $name $inst
  lappend added $inst
}

puts "eco: cells created"

# Leaves: the nets of release cells, registers and ports. An input port is taken behind its input
# buffer, so that the port's own load stays as it was.
dict for {name source} $leaves {
  set rest [lassign $source kind]
  if {$kind eq "inst"} {
    lassign $rest inst_name pin
    set iterm [[find_inst $inst_name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [eco_net $name]
      $iterm connect $net
    }
  } else {
    set port [$block findBTerm [lindex $rest 0]]
    if {$port eq "NULL"} {
      error "no port [lindex $rest 0]"
    }
    set net [$port getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      lappend loads $iterm
    }
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
  }
  dict set nets $name $net
  lappend touched $net
}
foreach entry $pins {
  lassign $entry cell pin name
  set net [eco_net $name]
  [[dict get $instances $cell] findITerm $pin] connect $net
  lappend touched $net
}

puts "eco: cones connected"

# Sinks move to the new cones. The old nets keep their other loads. Nets are kept by name from here
# on, because a destroyed net's handle is not safe to use. The flow's clock tree stage copied some
# clock gates into the other clock regions of their registers, as NAME_REGION on the same enable
# net, so each copy's enable moves with its gate's.
set pending {}
set gate_copies 0
foreach entry $sinks {
  lassign $entry inst_name pin name
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set moved [list $iterm]
  if {$old ne "NULL"} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set copy_prefix "[$inst getName]_"
      foreach other [$old getITerms] {
        set other_name [[$other getInst] getName]
        if {[[$other getMTerm] getName] eq $pin
            && [string equal -length [string length $copy_prefix] $copy_prefix $other_name]} {
          lappend moved $other
          incr gate_copies
        }
      }
    }
    foreach moving $moved {
      $moving disconnect
    }
    lappend pending [$old getName]
  }
  foreach moving $moved {
    $moving connect [eco_net $name]
  }
}
puts "eco: $gate_copies copies of changed clock gates take their gate's new enable"
set touched_names {}
foreach net $touched {
  dict set touched_names [$net getName] 1
}
foreach name $pending {
  dict set touched_names $name 1
}

# Old gates that now drive nothing, removed back to the registers. Registers, clock gates, macros
# and the cells of the kept wrappers stay whatever they drive.
proc removable {inst} {
  set master [$inst getMaster]
  set name [[$inst getMaster] getName]
  if {[$master isBlock] || [string match DFF* $name] || [string match SDF* $name] || [string match ICG* $name]
      || [string match DLL* $name] || [string match TAP* $name] || [string first / [$inst getName]] >= 0} {
    return 0
  }
  return 1
}
set removed {}
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$source getInst]
  if {![removable $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $nets] nets of the new cones"
set channel [open $reports/eco_removed.txt w]
foreach entry $removed {
  puts $channel [join $entry " "]
}
close $channel
set channel [open $reports/eco_registers.txt w]
foreach entry $registers {
  puts $channel [escaped [lindex $entry 0]]
}
close $channel

# Scan: each new register goes into the chain of its nearest scan flop on the same clock, right
# after it and ahead of whatever buffers the link to the next bit had, since those were sized for the
# next bit's clock. The new register shares the flop's clock leaf and scan enable.
proc scan_link {flop} {
  set net [[$flop findITerm QN] getNet]
  set pending [list [list $net ""]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net first
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set start [expr {$first eq "" ? $iterm : $first}]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $start
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend pending [list [[$inst findITerm Y] getNet] $start]
      }
    }
  }
  return NULL
}

# Places: each new cell at the mean of the release cells that it connects to, then cells with only
# new neighbours at the mean of those, until every cell has a place
set placed {}
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $release_status [$neighbour getName]]} {
        lassign [centre $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] > 0} {
    dict set placed [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
  }
}
for {set round 0} {$round < 20 && [dict size $placed] < [llength $added]} {incr round} {
  foreach inst $added {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $placed $name]} {
          lassign [dict get $placed $name] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set placed [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "no place for [$inst getName]"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock and scan of the new registers, now that they have a place
dict for {name clock} $new_registers {
  set inst [find_inst $name]
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach other [$block getInsts] {
    if {![string match SDF* [[$other getMaster] getName]] || $other eq $inst
        || [string first / [$other getName]] >= 0} {
      continue
    }
    set clock_net [[$other findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [clock_root $clock_net] ne $clock} {
      continue
    }
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register on clock net $clock for $name"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set link [scan_link $best]
  if {$link eq "NULL"} {
    error "no scan link after [$best getName]"
  }
  set chain_net [$link getNet]
  $link disconnect
  [$inst findITerm SI] connect $chain_net
  $link connect [[$inst findITerm QN] getNet]
  foreach net [list [[$inst findITerm CLK] getNet] $chain_net [[$inst findITerm QN] getNet]] {
    dict set touched_names [$net getName] 1
  }
  puts [format "eco: %s on the clock leaf %s of %s, %.1f um away, scan after it" $name \
    [[[$inst findITerm CLK] getNet] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# Legalize the new cells with every release cell locked
legalize $release_status
set moves {}
foreach inst $added {
  lassign [dict get $placed [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  lappend moves [expr {(abs($lx - $x) + abs($ly - $y)) / 1000.0}]
}
set moves [lsort -real $moves]
puts [format "eco: legalization moved the new cells by %.1f um at the median and %.1f um at most" \
  [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]

# Repairs touch the new cells and nets only
set held 0
foreach inst [$block getInsts] {
  if {[dict exists $release_status [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if {![string match ${prefix}_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_design
repair_timing -hold -hold_margin 2 -verbose
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched_names [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
legalize $release_status
check_placement -verbose

# Every release cell in its place
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_status $name] && [$inst getPlacementStatus] ne [dict get $release_status $name]} {
    incr moved
  }
}
if {$moved > 0} {
  error "$moved release cells changed their placement status"
}

# Nets with a new, removed or moved pin are routed again
set rerouted 0
foreach name [dict keys $touched_names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco: [llength $added] cells added in all, $rerouted nets to route again"

# The new paths on global routes, before detailed routing
estimate_parasitics -global_routing
set endpoints {}
foreach entry $sinks {
  lappend endpoints [get_pins [escaped [lindex $entry 0]]/[lindex $entry 1]]
}
foreach {corner kind} {slow max fast max slow min fast min} {
  set file $reports/eco_placed_${corner}_$kind.rpt
  report_checks -path_delay $kind -corner $corner -to $endpoints -group_path_count 10 -format end > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set slacks {}
  foreach {- slack} [regexp -all -inline -line {^\S+ \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
    lappend slacks $slack
  }
  if {[llength $slacks] == 0} {
    error "no slack in $file"
  }
  puts "eco: changed pins on global routes, $corner $kind worst slack [tcl::mathfunc::min {*}$slacks] ps"
}
write_db $eco_build/eco_placed.odb

detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_route_antennas.rpt
write_db $eco_build/eco_routed.odb
