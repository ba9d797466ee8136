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

# The forwarded clock buffers are no sinks of their own. The tree builder would take them for
# macros and pad them with delay cells up to the register latency, so they come off as well and go
# back on their lane's register leaf.
set lane_clocks {}
foreach inst [$block getInsts] {
  if {![regexp {^g_beam\\?\[(\d)\\?\]\.u_lane\.u_forward/} [$inst getName] -> lane]} {
    continue
  }
  set input [$inst findITerm A]
  set lane_flop ""
  foreach load [[$input getNet] getITerms] {
    set flop [$load getInst]
    if {[string match SDFH* [[$flop getMaster] getName]] && [string match "g_beam?$lane?.u_lane.lane_valid*" [string map {\\ ""} [$flop getName]]]} {
      set lane_flop $flop
    }
  }
  if {$lane_flop eq ""} {
    error "no lane_valid register beside [$inst getName]"
  }
  dict set lane_clocks [$inst getName] [$lane_flop getName]
  $input disconnect
}
if {[dict size $lane_clocks] != 8} {
  error "found [dict size $lane_clocks] forwarded clock buffers, not 8"
}

# Clock wires are estimated on M5, where they are routed, and not with the platform's default
# of 51 ohm/um.
set_wire_rc -clock -layer M5

# SLVT buffers keep the insertion delay short. The clock nets have few cells, so they add little
# to the SLVT share.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

# Forwarded clock buffers on their lanes' leaves
dict for {buffer flop} $lane_clocks {
  set leaf [[[$block findInst $flop] findITerm CLK] getNet]
  [[$block findInst $buffer] findITerm A] connect $leaf
}

# Each SRAM gets a buffer of its own on the tree above its register's leaf, so that both clock pins
# see about the register's arrival without loading its leaf. The two pins take 50 fF, so the buffer
# is the largest of the tree's.
dict for {sram pins} $sram_clocks {
  set flop [$block findInst [dict get $pins wclk]]
  set leaf [[$flop findITerm CLK] getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set sram_net $leaf
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    regexp {\[(\d)\\?\]} $sram -> beam
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] \
      "sram_clock_buffer_$beam"]
    set sram_net [odb::dbNet_create $block "sram_clock_$beam"]
    # One level above the register's leaf buffer, because the SRAM's buffer with its 50 fF of pins
    # arrives about a buffer's delay later than the leaf
    set parent [[$driver findITerm A] getNet]
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set parent [[[$iterm getInst] findITerm A] getNet]
      }
    }
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $sram_net
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
  }
  foreach pin {wclk rclk} {
    [[$block findInst $sram] findITerm $pin] connect $sram_net
  }
  puts "$sram on [$sram_net getName] beside [$flop getName]"
}

detailed_placement
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
catch {report_clock_latency}
report_worst_slack -max
report_worst_slack -min

write_db $build/4_1_cts.odb
