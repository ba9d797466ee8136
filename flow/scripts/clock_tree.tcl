# Clock trees for core_clk and hclk

source [file join [file dirname [info script]] load.tcl]
read_corners
read_db $build/3_4_scan_chains.odb
read_constraints constraints/func.sdc
set_wire_parasitics
set_flow_dont_use

set block [ord::get_db_block]

# The tree builder puts the SRAMs on a macro tree of their own, clocked well before their
# registers. Their clock pins come off before the tree and go back on the leaf of the nearest
# ungated register of their own queue after it, which keeps them within 40 ps of that register.
set sram_clocks {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  regexp {^(.*u_queue)} [$sram getName] -> queue
  foreach pin {wclk rclk} {
    set iterm [$sram findITerm $pin]
    set net [$iterm getNet]
    set box [$sram getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e12
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {![string match SDFH* [[$flop getMaster] getName]] || [string first $queue [$flop getName]] != 0} {
        continue
      }
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $flop
      }
    }
    if {$nearest eq ""} {
      error "no ungated register of $queue on the clock of [$sram getName]/$pin"
    }
    dict set sram_clocks [$sram getName] $pin [$nearest getName]
    $iterm disconnect
  }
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
set column_bottom 1e12
set column_top 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] isBlock]} {
    set box [$sram getBBox]
    dict set column_edges [$box xMin] [$box xMax]
    set column_bottom [expr {min($column_bottom, [$box yMin])}]
    set column_top [expr {max($column_top, [$box yMax])}]
  }
}

proc column_side {x} {
  global column_edges
  set side 0
  dict for {left right} $column_edges {
    if {$x > $left} {
      incr side
    }
  }
  return $side
}

# A clock gate with registers on both sides of an SRAM column, beside it, takes its gated tree
# across the column, and in release 1.1 such trees set the worst clock slew and the latest
# registers. Each such gate gets a copy beside its registers on the other side, with the same clock,
# enable and test enable, so every register still sees the same gated clock.
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] gate_x gate_y
  set home [column_side $gate_x]
  set sides [dict create $home {}]
  set registers 0
  foreach load [$gated getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    incr registers
    set box [[$load getInst] getBBox]
    if {[$box yMax] > $column_bottom && [$box yMin] < $column_top} {
      dict lappend sides [column_side [expr {([$box xMin] + [$box xMax]) / 2}]] $load
    }
  }
  if {[dict size $sides] < 2} {
    continue
  }
  dict for {side loads} $sides {
    if {$side == $home} {
      continue
    }
    set name "[$gate getName]_side$side"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_side$side"]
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
    puts [format "%s: %d of %d registers across a column get a copy of the gate" \
      [$gate getName] [llength $loads] $registers]
  }
}
puts "clock gates copied: $clones"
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

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc microns_of {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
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
dict for {sram pins} $sram_clocks {
  set flop [$block findInst [dict get $pins wclk]]
  set sum 0.0
  set count 0
  foreach register [get_fanin -to [get_pins "$sram/*_in*"] -startpoints_only -only_cells -flat] {
    set clock [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $clock] == 1} {
      set sum [expr {$sum + [arrival $clock]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no registers drive the inputs of $sram"
  }
  set register_arrival [expr {$sum / $count}]
  set candidates {}
  set net [[$flop findITerm CLK] getNet]
  for {set level 0} {$level < 4} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set source [driver_of $net]
    if {$source eq ""} {
      break
    }
    lappend candidates $net [arrival [pin_of $source]]
  }
  if {$candidates eq ""} {
    error "no tree above the register [$flop getName] of $sram"
  }
  set ranked {}
  foreach {net net_arrival} $candidates {
    lappend ranked [list [expr {abs($net_arrival + 35.0 - $register_arrival)}] $net]
  }
  set ranked [lsort -real -index 0 $ranked]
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
  set kept ""
  foreach choice $ranked {
    set best [lindex $choice 1]
    set pin_arrival [hang_sram_clock $beam $macro $best $x $pin_y]
    if {$pin_arrival <= $latest && abs($pin_arrival - $register_arrival) <= 35.0} {
      set kept $best
      break
    }
    remove_clock_buffer [$block findInst "sram_clock_buffer_$beam"]
  }
  if {$kept eq ""} {
    set best [lindex $ranked 0 1]
    set pin_arrival [hang_sram_clock $beam $macro $best $x $pin_y]
  }
  puts [format "%s on %s at %.1f ps, %d input registers at %.1f ps" $sram [$best getName] $pin_arrival \
    $count $register_arrival]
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

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
catch {report_clock_latency}
report_worst_slack -max
report_worst_slack -min

write_db $build/4_1_cts.odb
