# Clock trees for core_clk and hclk

source [file join [file dirname [info script]] load.tcl]
read_corners
read_db $build/3_4_scan_chains.odb
read_constraints constraints/func.sdc
set_wire_parasitics
set_flow_dont_use

set block [ord::get_db_block]

# The tree builder puts the SRAMs on a macro tree of their own, clocked well before their
# registers. Their clock pins come off before the tree, and each SRAM gets a clock buffer of its own
# after it, tapped from the tree by the arrivals of its input registers (below).
set srams {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    [$sram findITerm $pin] disconnect
  }
  lappend srams [$sram getName]
}

# Each lane's 34 registers and its forwarded clock buffer come off the tree too. After the tree
# they share one leaf of their own, tapped early enough that the forwarded clock reaches its pin
# within the insertion limit, and a single leaf removes the spread between the lane's registers.
set lane_sinks {}
foreach inst [$block getInsts] {
  if {![regexp {^g_beam\\?\[(\d)\\?\]\.u_lane\.(.*)$} [$inst getName] -> lane rest]} {
    continue
  }
  if {[string match "u_forward/*" $rest]} {
    set pin [$inst findITerm A]
  } else {
    set pin [$inst findITerm CLK]
  }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  dict lappend lane_sinks $lane $pin
  $pin disconnect
}
if {[dict size $lane_sinks] != 8} {
  error "found lane sinks for [dict size $lane_sinks] lanes, not 8"
}
dict for {lane pins} $lane_sinks {
  if {[llength $pins] != 35} {
    error "lane $lane has [llength $pins] clock sinks, not 34 registers and a forwarded clock buffer"
  }
}

# SRAM columns, west to east
set column_edges {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] isBlock]} {
    set box [$sram getBBox]
    dict set column_edges [$box xMin] [$box xMax]
  }
}

proc microns_of {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Clock regions: west of column A, the channel between the columns, and east of column B. A cell
# above a column's top counts with the channel. A clock net with pins in two regions runs across or
# round an SRAM column.
set column_a [lindex [lsort -integer [dict keys $column_edges]] 0]
set column_b [lindex [lsort -integer [dict keys $column_edges]] end]
proc clock_region {x} {
  global column_a column_b column_edges
  if {$x < $column_a} {
    return west
  } elseif {$x > [dict get $column_edges $column_b]} {
    return east
  }
  return channel
}
proc inst_region {inst} {
  set box [$inst getBBox]
  return [clock_region [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# A clock gate whose registers stand in more than one region gets a copy in each other region,
# beside its registers there, with the same clock, enable and test enable, so every register still
# sees the same gated clock. A gate with none of its registers in its own region moves to the
# region that holds most of them. Every register counts, whatever its height: in trial-28 the
# registers below a column's foot stayed on the first gate and took its tree across the column.
set clones 0
set moved_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set regions {}
  set registers 0
  foreach load [$gated getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    incr registers
    dict lappend regions [inst_region [$load getInst]] $load
  }
  set home [inst_region $gate]
  if {$registers > 0 && ![dict exists $regions $home]} {
    set most 0
    dict for {region loads} $regions {
      if {[llength $loads] > $most} {
        set most [llength $loads]
        set home $region
      }
    }
    set sum_x 0
    set sum_y 0
    foreach load [dict get $regions $home] {
      lassign [[$load getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $gate setLocation [expr {$sum_x / $most}] [expr {$sum_y / $most}]
    incr moved_gates
    puts [format "%s: moved to the %s, where %d of its %d registers stand" [$gate getName] $home \
      $most $registers]
  }
  dict for {region loads} $regions {
    if {$region eq $home} {
      continue
    }
    set name "[$gate getName]_$region"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_$region"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      $load disconnect
      $load connect $net
      lassign [[$load getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $clone setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $clone setPlacementStatus PLACED
    incr clones
    puts [format "%s: %d of %d registers in the %s get a copy of the gate" [$gate getName] \
      [llength $loads] $registers $region]
  }
}
puts "clock gates copied: $clones, moved: $moved_gates"
detailed_placement

# Clock wires are estimated on M5, where they are routed, and not with the platform's default
# of 51 ohm/um.
set_wire_rc -clock -layer M5

# SLVT buffers keep the insertion delay short. The clock nets have few cells, so they add little
# to the SLVT share.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

set_propagated_clock [all_clocks]

# The builder leaves some of its buffers over an SRAM column, and legalizing them then puts them on
# one side or the other. The nets are judged from legal places.
detailed_placement

# The tree builder clusters sinks by distance and does not see the SRAM columns, so some of its nets
# have pins on both sides of a column, as the own clock report counts them: pins west and east of
# the column, within its height. Each load on the far side of a column from its net's driver moves
# to a net of the same tree on its own side, under the same clock gate or none, whose driver output
# arrives within 5 ps of the first net's and stands within 40 um of the load, and which takes at
# most two loads more than it had and 14 in all. A net whose loads all stand on the far side has its
# driver moved to them instead. The arrivals are those of the placement estimate. In trial-28 the
# two port registers of beam 7 that missed the 25 ps rule hung on a channel leaf fed across column A
# from a level-6 net in the west band, 6 ps after that net's western leaves.
set column_boxes {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] isBlock]} {
    set box [$sram getBBox]
    set key [$box xMin]
    if {[dict exists $column_boxes $key]} {
      lassign [dict get $column_boxes $key] x0 y0 x1 y1
      dict set column_boxes $key [list $x0 [expr {min($y0, [$box yMin])}] $x1 [expr {max($y1, [$box yMax])}]]
    } else {
      dict set column_boxes $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The first column that the points cross, as {x0 y0 x1 y1}, or nothing
proc crossed_column {points} {
  global column_boxes
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  dict for {key column} $column_boxes {
    lassign $column x0 y0 x1 y1
    if {$x_min < $x0 && $x_max > $x1 && $y_min <= $y1 && $y_max >= $y0} {
      return $column
    }
  }
  return {}
}
proc tree_source {net} {
  set hops 0
  while {$hops < 40} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr hops
  }
  return ""
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

estimate_parasitics -placement
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^(clkbuf|delaybuf)_} [[$driver getInst] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  dict set tree_nets [$net getName] [list $net $driver [tree_source $net] \
    [get_property [get_pins "[[$driver getInst] getName]/Y"] arrival_max_rise] $loads]
}
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_point $iterm]
  }
  return $points
}
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set rehung 0
set relocated 0
set left {}
for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  set left {}
  dict for {name entry} $tree_nets {
    lassign $entry net driver source arrival
    set column [crossed_column [net_points $net]]
    if {$column eq ""} {
      continue
    }
    lassign $column x0 y0 x1 y1
    lassign [pin_point $driver] driver_x
    set driver_west [expr {$driver_x < ($x0 + $x1) / 2}]
    set far {}
    set near 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [pin_point $iterm] x
      if {$driver_west ? $x > $x1 : $x < $x0} {
        lappend far $iterm
      } else {
        incr near
      }
    }
    if {$near == 0 && [llength $far] > 0} {
      set sum_x 0
      set sum_y 0
      foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      [$driver getInst] setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
      incr relocated
      set changed 1
      puts "tree net $name: its driver moves to its [llength $far] loads across the column"
      continue
    }
    foreach load $far {
      set point [pin_point $load]
      lassign $point x y
      set best ""
      set best_cost 1e9
      dict for {other other_entry} $tree_nets {
        lassign $other_entry other_net other_driver other_source other_arrival other_loads
        if {$other_source ne $source || $other_net eq $net} {
          continue
        }
        set difference [expr {abs($other_arrival - $arrival)}]
        if {$difference > 5.0} {
          continue
        }
        lassign [pin_point $other_driver] other_x other_y
        set distance [microns_of [expr {abs($other_x - $x) + abs($other_y - $y)}]]
        if {$distance > 40.0} {
          continue
        }
        set count [load_count $other_net]
        if {$count >= $other_loads + 2 || $count >= 14} {
          continue
        }
        if {[crossed_column [concat [net_points $other_net] [list $point]]] ne ""} {
          continue
        }
        set cost [expr {$difference + 0.3 * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $other_net
        }
      }
      if {$best eq ""} {
        lappend left $name
        continue
      }
      $load disconnect
      $load connect $best
      incr rehung
      set changed 1
      puts "tree net $name: [[$load getInst] getName] moves to [$best getName]"
    }
  }
  if {!$changed} {
    break
  }
}
set left [lsort -unique $left]
puts "tree loads moved to their own side of a column: $rehung, drivers moved: $relocated, nets left\
  across a column: [llength $left] ($left)"

# Each net still across a column gives its far loads to a copy of its driver, fed from the driver's
# own input, at the mouth of the crossing nearest to them on the driver's side. The copy's net then
# runs between two SRAMs of the column. It is one of the flow's own trunks, and its far loads keep
# their depth in the tree. Nets are taken top down, so that a copy's feed is never itself left
# across a column.
proc column_gaps {column} {
  global block
  lassign $column x0 y0 x1 y1
  set spans {}
  foreach sram [$block getInsts] {
    if {[[$sram getMaster] isBlock] && [[$sram getBBox] xMin] == $x0} {
      lappend spans [list [[$sram getBBox] yMin] [[$sram getBBox] yMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set gaps {}
  for {set index 1} {$index < [llength $spans]} {incr index} {
    lappend gaps [expr {([lindex $spans [expr {$index - 1}] 1] + [lindex $spans $index 0]) / 2}]
  }
  return $gaps
}
proc tree_depth {net} {
  set depth 0
  while {$depth < 60} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  return $depth
}
set trunk_copies 0
for {set pass 0} {$pass < 4} {incr pass} {
  set crossing {}
  dict for {name entry} $tree_nets {
    set net [lindex $entry 0]
    if {[crossed_column [net_points $net]] ne ""} {
      lappend crossing [list [tree_depth $net] $name]
    }
  }
  if {$crossing eq ""} {
    break
  }
  foreach item [lsort -integer -index 0 $crossing] {
    set name [lindex $item 1]
    lassign [dict get $tree_nets $name] net driver
    set column [crossed_column [net_points $net]]
    if {$column eq ""} {
      continue
    }
    lassign $column x0 y0 x1 y1
    lassign [pin_point $driver] driver_x
    set driver_west [expr {$driver_x < ($x0 + $x1) / 2}]
    set far {}
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [pin_point $iterm] x y
      if {$driver_west ? $x > $x1 : $x < $x0} {
        lappend far $iterm
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {$far eq ""} {
      continue
    }
    set far_y [expr {$sum_y / [llength $far]}]
    set gap [lindex [column_gaps $column] 0]
    foreach candidate [column_gaps $column] {
      if {abs($candidate - $far_y) < abs($gap - $far_y)} {
        set gap $candidate
      }
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {$driver_west} {
      set x [expr {$x0 - [dbu 1.5] - [$master getWidth]}]
    } else {
      set x [expr {$x1 + [dbu 1.5]}]
    }
    # A hierarchical buffer's name holds escaped brackets, dots and slashes: the copy, a top-level
    # cell, takes each as an underscore.
    set copy_name "clock_trunk_[regsub -all {[][\\/.]+} [$buffer getName] _]_$trunk_copies"
    set copy [odb::dbInst_create $block $master $copy_name]
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    set copy_net [odb::dbNet_create $block "${copy_name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {int($x)}] [expr {int($gap - [$master getHeight] / 2)}]
    $copy setPlacementStatus PLACED
    incr trunk_copies
    puts [format "tree net %s: %d loads across the column on %s at the crossing at y %.2f um" $name \
      [llength $far] $copy_name [microns_of $gap]]
  }
}
puts "trunk copies of tree buffers: $trunk_copies"
detailed_placement
estimate_parasitics -placement

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}


proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}


proc new_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# The tree builder moves the clock mux to the middle of its sinks, 60 um from the core_clk pin,
# and the port's driver then gave the mux input 63.5 ps of slew at TT (trial-14). A buffer beside
# the pin drives that wire instead. It is the port's only load, so the clock's insertion delay now
# counts from its input.
set mux_input [[$block findInst u_core_clock_mux/u_mux] findITerm A1]
set port_net [$mux_input getNet]
if {[$port_net getBTerms] eq "" || [[lindex [$port_net getBTerms] 0] getName] ne "core_clk"} {
  error "the clock mux input A1 is not on the core_clk port"
}
set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set core_box [$block getCoreArea]
set port_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
$mux_input disconnect
set port_buffer_net [new_clock_buffer core_clk_port_buffer BUFx16f_ASAP7_75t_SL $port_net \
  [expr {min([$port_box xMin], [$core_box xMax]) - [$port_buffer_master getWidth] - [dbu 1.0]}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
$mux_input connect $port_buffer_net

estimate_parasitics -placement

# Latest register, before the SRAMs and lanes go back on
set latest 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set latest [expr {max($latest, [arrival [pin_of $clock]])}]
}

proc hang_sram_clock {beam macro feed x y} {
  set net [new_clock_buffer "sram_clock_buffer_$beam" BUFx16f_ASAP7_75t_SL $feed $x $y]
  foreach pin {wclk rclk} {
    [$macro findITerm $pin] connect $net
  }
  estimate_parasitics -placement
  return [arrival [get_pins "[$macro getName]/wclk"]]
}

proc remove_clock_buffer {buffer} {
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Each SRAM gets a buffer of its own beside its clock pins, fed from the ancestor of a nearby
# register's leaf whose arrival plus the buffer's delay comes nearest to the mean arrival of the
# registers that drive the SRAM's inputs. The buffer, its wire and the pins take about 35 ps. The
# two pins take 50 fF, so the buffer is the largest of the tree's, and it sits at the pins because
# a long wire into them broke the clock slew limit. The pins count in the skew, so a tap that puts
# them after the latest register is taken only when no other keeps them within 35 ps of their
# registers (trial-24 had one SRAM 13 ps after the latest register).
set mux_name [[$block findInst u_core_clock_mux/u_mux] getName]
foreach sram $srams {
  set arrivals {}
  foreach register [get_fanin -to [get_pins "$sram/*_in*"] -startpoints_only -only_cells -flat] {
    set clock [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $clock] == 1} {
      lappend arrivals [arrival $clock]
    }
  }
  if {$arrivals eq ""} {
    error "no registers drive the inputs of $sram"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  set register_arrival [expr {([tcl::mathop::+ {*}$arrivals]) / [llength $arrivals]}]
  set centre [expr {($earliest + $last) / 2}]
  set macro [$block findInst $sram]
  set macro_box [$macro getBBox]
  set pin_box [[$macro findITerm wclk] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + 1200}]
  } else {
    set x [expr {[$macro_box xMin] - 3000}]
  }
  regexp {\[(\d)\\?\]} $sram -> beam
  # Ungated tree nets within 40 um of the buffer's place whose net would not then cross a column,
  # ranked by how near their driver's arrival plus the buffer's 35 ps comes to the middle of the
  # input registers' arrivals
  set ranked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(clkbuf|delaybuf)_} [[$driver getInst] getName]]} {
      continue
    }
    lassign [pin_point $driver] driver_x driver_y
    if {[microns_of [expr {abs($driver_x - $x) + abs($driver_y - $pin_y)}]] > 40.0} {
      continue
    }
    if {[tree_source $net] ne $mux_name} {
      continue
    }
    if {[crossed_column [concat [net_points $net] [list [list $x $pin_y]]]] ne ""} {
      continue
    }
    set net_arrival [arrival [get_pins "[[$driver getInst] getName]/Y"]]
    lappend ranked [list [expr {abs($net_arrival + 35.0 - $centre)}] $net]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 7]
  if {$ranked eq ""} {
    error "no tree net near the clock pins of $sram"
  }
  # The pins count in the skew, so a tap that puts them after the latest register is taken only
  # when no other keeps them within 35 ps of every input register (trial-24 had one SRAM 13 ps
  # after the latest register).
  set kept ""
  set best_spread 1e9
  foreach choice $ranked {
    set candidate [lindex $choice 1]
    set pin_arrival [hang_sram_clock $beam $macro $candidate $x $pin_y]
    set spread [expr {max($pin_arrival - $earliest, $last - $pin_arrival)}]
    remove_clock_buffer [$block findInst "sram_clock_buffer_$beam"]
    if {$pin_arrival <= $latest && $spread <= 35.0} {
      set kept $candidate
      break
    }
    if {$spread < $best_spread} {
      set best_spread $spread
      set kept_fallback $candidate
    }
  }
  set fallback ""
  if {$kept eq ""} {
    set kept $kept_fallback
    set fallback ", WARNING: no tap within 35 ps of every input register and not after the\
      latest register; the nearest to its registers is taken"
  }
  set pin_arrival [hang_sram_clock $beam $macro $kept $x $pin_y]
  puts [format "%s on %s at %.1f ps, %d input registers at %.1f to %.1f ps%s" $sram [$kept getName] \
    $pin_arrival [llength $arrivals] $earliest $last $fallback]
}

# Lane leaves are the earliest sinks. Their target lies 58 ps before the latest register at the
# placement estimate. Routed, the skew came out 3 to 14 ps larger than estimated (route-05 and
# clean-06), so that keeps it within 80 ps. The forwarded clock follows its leaf by about 95 ps,
# and insertion counts from the input of the core_clk port buffer, so a leaf up to 254 ps after
# that input keeps the forwarded clock within 350 ps.
set clock_zero [arrival [get_pins core_clk_port_buffer/A]]
set lane_limit [expr {$clock_zero + 254.0}]
set lane_target [expr {min($lane_limit, max(235.0, $latest - 58.0))}]
puts [format "latest register %.1f ps, port buffer input %.1f ps, lane leaf target %.1f ps" \
  $latest $clock_zero $lane_target]

# The lanes branch off the register tree above its first split, on the chain of single buffers
# between the clock mux and the tree's root, where one more load changes no other sink. That chain
# stands at the middle of the core, about 90 um from the lanes, so each half (the northern and the
# southern four lanes) gets two repeaters on the way to its trunk buffer, which drives a buffer at
# each lane. Without them the slew at the trunk buffers was 78 ps at TT (clean-06).
set root [$block findInst clkbuf_0_core_clock_regs]
if {$root eq "NULL"} {
  error "no root buffer clkbuf_0_core_clock_regs in the register tree"
}
set taps {}
set net [[$root findITerm A] getNet]
while {1} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    break
  }
  lappend taps $net [arrival [pin_of $driver]] [$driver getInst]
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} {
    break
  }
  set net [[$driver_inst findITerm A] getNet]
}

# About 25 ps for each repeater, the trunk buffer and the lane buffer
set tap ""
set tap_error 1e9
foreach {net tap_arrival driver} $taps {
  set error [expr {abs($tap_arrival + 100.0 - $lane_target)}]
  if {$error < $tap_error} {
    set tap $net
    set tap_error $error
    set tap_driver $driver
  }
}
puts "lanes branch off [$tap getName]"

set lane_centers {}
dict for {lane sinks} $lane_sinks {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set lane_centers $lane [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

foreach {half lanes} {north {0 1 2 3} south {4 5 6 7}} {
  set sum_x 0
  set sum_y 0
  foreach lane $lanes {
    lassign [dict get $lane_centers $lane] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set half_x [expr {$sum_x / 4}]
  set half_y [expr {$sum_y / 4}]
  lassign [$tap_driver getLocation] tap_x tap_y
  set feed $tap
  foreach step {1 2} {
    set feed [new_clock_buffer "lane_clock_repeater_${half}_$step" BUFx16f_ASAP7_75t_SL $feed \
      [expr {$tap_x + ($half_x - $tap_x) * $step / 3}] [expr {$tap_y + ($half_y - $tap_y) * $step / 3}]]
  }
  set trunk [new_clock_buffer "lane_clock_trunk_$half" BUFx16f_ASAP7_75t_SL $feed $half_x $half_y]
  foreach lane $lanes {
    lassign [dict get $lane_centers $lane] x y
    set lane_net [new_clock_buffer "lane_clock_buffer_$lane" BUFx16f_ASAP7_75t_SL $trunk $x $y]
    foreach sink [dict get $lane_sinks $lane] {
      $sink connect $lane_net
    }
  }
}

# Lanes that came out early get a smaller lane buffer, and a delay buffer ahead of it once the
# smallest is not late enough. A delay buffer adds about 20 ps, a size step 3 to 6 ps. No lane may
# pass the limit that keeps its forwarded clock within 350 ps (trial-24 had two 3 ps over).
proc lane_arrival {sinks} {
  set sum 0
  foreach sink $sinks {
    set sum [expr {$sum + [arrival [pin_of $sink]]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

set lane_sizes {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx6f_ASAP7_75t_SL}
estimate_parasitics -placement
dict for {lane sinks} $lane_sinks {
  set lane_buffer [$block findInst "lane_clock_buffer_$lane"]
  set added 0
  while {1} {
    set best_size ""
    set best_error 1e9
    foreach size $lane_sizes {
      $lane_buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set arrival [lane_arrival $sinks]
      set error [expr {abs($arrival - $lane_target) + ($arrival > $lane_limit ? 100.0 : 0.0)}]
      if {$error < $best_error} {
        set best_error $error
        set best_size $size
      }
    }
    $lane_buffer swapMaster [[ord::get_db] findMaster $best_size]
    estimate_parasitics -placement
    set arrival [lane_arrival $sinks]
    if {$arrival > $lane_target - 6.0 || $added == 4} {
      break
    }
    set input [[$lane_buffer findITerm A] getNet]
    lassign [$lane_buffer getLocation] x y
    [$lane_buffer findITerm A] disconnect
    set delayed [new_clock_buffer "lane_clock_delay_${lane}_$added" BUFx2_ASAP7_75t_SL $input $x $y]
    [$lane_buffer findITerm A] connect $delayed
    incr added
  }
  puts [format "lane %d registers at %.1f ps with %s and %d delay buffers" $lane $arrival $best_size $added]
}

# Port registers at the mean register arrival, which the port budgets count from. An ungated port
# register more than 15 ps from the mean moves to the ungated leaf within 20 um, on its own side of
# every column, whose sinks come nearest the mean, if that leaf is within 10 ps of it and 6 ps
# nearer than its own. The arrivals here come from the platform's wire parasitics for the clock as
# well, which read a long clock wire as slower than the M5 estimate of the tree does. In trial-28
# that estimate read the leaf of beam 7's two port registers 14.0 ps after the mean, and routed it
# was 25.6 ps; in trial-35 the platform's read them at +23.3 ps on a leaf 32 um from its feed.
set_wire_parasitics
estimate_parasitics -placement
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
set mean [expr {[tcl::mathop::+ {*}[lmap pin $register_pins {arrival $pin}]] / [llength $register_pins]}]
set leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]
      || [tree_source $net] ne $mux_name} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [arrival [pin_of $iterm]]
    }
  }
  if {$sinks ne ""} {
    lappend leaves [list $net [pin_point $driver] [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]]
  }
}
set port_cells [concat \
  [get_fanout -from [get_ports {in_data[*] in_valid[*] in_sof[*] desc_length[*] desc_dummy[*] desc_valid[*] anchor}] \
    -endpoints_only -only_cells -flat] \
  [get_fanin -to [get_ports {in_ready[*] desc_ready[*]}] -startpoints_only -only_cells -flat]]
set moved 0
set seen {}
foreach port_cell $port_cells {
  set cell [get_full_name $port_cell]
  if {[dict exists $seen $cell]} {
    continue
  }
  dict set seen $cell 1
  set inst [sta::sta_to_db_inst $port_cell]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]
      || [tree_source [$clock getNet]] ne $mux_name} {
    continue
  }
  set current [arrival [pin_of $clock]]
  set offset [expr {$current - $mean}]
  if {abs($offset) <= 15.0} {
    continue
  }
  set point [pin_point $clock]
  lassign $point x y
  set best ""
  set best_offset $offset
  foreach leaf $leaves {
    lassign $leaf net leaf_point leaf_arrival
    lassign $leaf_point leaf_x leaf_y
    if {$net eq [$clock getNet] || [microns_of [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]] > 20.0} {
      continue
    }
    if {[crossed_column [concat [net_points $net] [list $point]]] ne ""} {
      continue
    }
    set predicted [expr {$leaf_arrival - $mean}]
    if {abs($predicted) < abs($best_offset)} {
      set best $net
      set best_offset $predicted
    }
  }
  if {$best ne "" && abs($best_offset) <= 10.0 && abs($best_offset) <= abs($offset) - 6.0} {
    $clock disconnect
    $clock connect $best
    incr moved
    puts [format "%s from %+.1f ps to about %+.1f ps of the mean on %s" $cell $offset $best_offset \
      [$best getName]]
  } else {
    puts [format "%s stays at %+.1f ps of the mean: no leaf nearby within 10 ps" $cell $offset]
  }
}
puts "port register clocks moved: $moved"
set_wire_rc -clock -layer M5

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
catch {report_clock_latency}
report_worst_slack -max
report_worst_slack -min

# Clock nets across a column after the last legalization, by the own clock report's rule: every
# net traced from the clock pins, whatever made it. Only the designed trunks may cross, and any
# other stops the stage.
source signoff/scripts/sram_columns.tcl
set clock_nets [clock_nets_from_ports $block]
set columns [sram_columns $block]
if {[dict size $clock_nets] == 0 || [llength $columns] == 0} {
  error "column crossings not counted: [dict size $clock_nets] clock nets, [llength $columns] SRAM columns"
}
set designed 0
set undesigned {}
foreach crossing [column_crossings [dict keys $clock_nets] $columns] {
  lassign $crossing column net_name net span pins
  if {[designed_trunk $net_name]} {
    incr designed
  } else {
    lappend undesigned $net_name
    puts [format "clock net %s: %d pins across column %d, %.1f um of span" $net_name $pins $column \
      [microns_of $span]]
  }
}
puts "clock nets across a column at the end of the stage: [llength $undesigned] of\
  [dict size $clock_nets], besides $designed designed trunks"
if {[llength $undesigned] > 0} {
  error "[llength $undesigned] clock nets cross an SRAM column outside the designed trunks"
}

write_db $build/4_1_cts.odb
