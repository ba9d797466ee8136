# Floorplan and scan targets, held against a placed database and the flow settings

source [file join [file dirname [info script]] scripts load.tcl]
source signoff/scripts/sram_columns.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Utilization of the core by standard cells and SRAMs, from the 52% start to what still routes
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$used_area / $core_area}]
puts [format "utilization %.3f of a %.1f x %.1f um core" $utilization [microns [$core dx]] [microns [$core dy]]]
if {$utilization < 0.50 || $utilization > 0.70} {
  miss [format "utilization %.3f outside 0.50 to 0.70" $utilization]
}

# Outline: the specification's 1.4 to 1 at 52% of the frozen RTL, 118.80 x 164.16 um with its margin
set die [$block getDieArea]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
set aspect [expr {double([$core dy]) / [$core dx]}]
puts [format "die %.2f x %.2f um, %.0f um2, core aspect %.3f" [microns [$die dx]] [microns [$die dy]] \
  $die_area $aspect]
if {$die_area > 19510.0} {
  miss [format "die area %.0f um2 over 19,510" $die_area]
}
if {$aspect < 1.3 || $aspect > 1.5} {
  miss [format "core aspect %.3f, not about 1.4" $aspect]
}

# Eight SRAMs in two columns. Row k from the top holds beams 2k (column A, pins east, MY) and 2k+1
# (column B, pins west, R0), each fixed inside the core on the placement grid.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set beams {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {(\d+)} $name -> beam]} {
    miss "no beam number in $name"
    continue
  }
  dict set beams $beam $inst
  set box [$inst getBBox]
  set expected [expr {$beam % 2 == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    miss "$name of beam $beam has orientation [$inst getOrient], not $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]
      || [$box yMax] > [$core yMax]} {
    miss "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    miss "$name is off the placement grid"
  }
}
if {[lsort -integer [dict keys $beams]] ne {0 1 2 3 4 5 6 7}} {
  miss "SRAMs found for beams [lsort -integer [dict keys $beams]], not 0 to 7"
} else {
  for {set row 0} {$row < 4} {incr row} {
    set west [[dict get $beams [expr {2 * $row}]] getBBox]
    set east [[dict get $beams [expr {2 * $row + 1}]] getBBox]
    if {[$west xMax] >= [$east xMin]} {
      miss "beam [expr {2 * $row}] is not west of beam [expr {2 * $row + 1}]"
    }
    if {abs([$west yMin] - [$east yMin]) > $row_height} {
      miss "beams [expr {2 * $row}] and [expr {2 * $row + 1}] are not in one row"
    }
    if {$row > 0} {
      set above [[dict get $beams [expr {2 * $row - 2}]] getBBox]
      if {[$west yMax] > [$above yMin]} {
        miss "SRAM row $row is not below row [expr {$row - 1}]"
      }
    }
  }
}

# Keep-outs of at least 1 um around every SRAM, with no row and no cell in them
set keep_out [expr {round(1.0 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $keep_out}]
  set right [expr {[$box xMax] + $keep_out}]
  set bottom [expr {[$box yMin] - $keep_out}]
  set top [expr {[$box yMax] + $keep_out}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
      miss "row [$row getName] runs into the keep-out of [$inst getName]"
      break
    }
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock]} {
      continue
    }
    set area [$other getBBox]
    if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
      miss "[$other getName] stands in the keep-out of [$inst getName]"
      break
    }
  }
}

# Crossings between stacked SRAMs: at least 5 um, with no row in them, so that M2 and M4 cross the
# column there
set columns {}
foreach inst $macros {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_boxes {}
foreach x [lsort -integer [dict keys $columns]] {
  set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $x]]
  for {set index 1} {$index < [llength $stack]} {incr index} {
    set below [[lindex $stack [expr {$index - 1}]] getBBox]
    set above [[lindex $stack $index] getBBox]
    set gap [expr {[$above yMin] - [$below yMax]}]
    if {$gap < 5.0 * $dbu} {
      miss [format "crossing between [[lindex $stack $index] getName] and the SRAM below is %.2f um" [microns $gap]]
    }
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < [$below xMax] && [$area xMax] > [$below xMin] && [$area yMin] < [$above yMin]
          && [$area yMax] > [$below yMax]} {
        miss "row [$row getName] runs into the crossing below [[lindex $stack $index] getName]"
        break
      }
    }
  }
  set first [[lindex $stack 0] getBBox]
  set last [[lindex $stack end] getBBox]
  lappend column_boxes [list [$first xMin] [$first yMin] [$first xMax] [$last yMax]]
}
puts "SRAM columns: [llength $column_boxes]"

# Band figures, reported and not held: the registers of each unit on the far side of a column from
# its band, and the nets with pins on both sides of each column beside it
proc band_side {x} {
  global column_boxes
  set side 0
  foreach box $column_boxes {
    if {$x > [lindex $box 0]} {
      incr side
    }
  }
  return [lindex {west channel east} $side]
}
set unit_bands {
  {g_beam\[*\].u_input*} west
  {g_beam\[*\].u_queue*} channel
  u_scheduler* channel
  {g_beam\[*\].u_insert*} east
  {g_beam\[*\].u_lane*} east
}
set outside {}
set registers {}
foreach inst [$block getInsts] {
  if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach {pattern band} $unit_bands {
    if {[string match $pattern $name]} {
      regexp {^(g_beam\[\d\]\.u_\w+|u_\w+)} $name -> unit
      set unit [regsub {\[\d\]} $unit {[*]}]
      dict incr registers $unit
      set box [$inst getBBox]
      if {[band_side [expr {([$box xMin] + [$box xMax]) / 2}]] ne $band} {
        dict incr outside $unit
      }
      break
    }
  }
}
foreach unit [lsort [dict keys $registers]] {
  set count [expr {[dict exists $outside $unit] ? [dict get $outside $unit] : 0}]
  puts [format "FIGURE registers_outside_band %-20s %5d of %5d" $unit $count [dict get $registers $unit]]
}
set crossing_nets [lrepeat [llength $column_boxes] 0]
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend signal_nets $net
  }
}
foreach crossing [column_crossings $signal_nets $column_boxes] {
  set index [lindex $crossing 0]
  lset crossing_nets $index [expr {[lindex $crossing_nets $index] + 1}]
}
foreach count $crossing_nets name {A B} {
  puts "FIGURE nets_across_column_$name $count"
}

# Pin sides, and the order of beams and lanes from north to south
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

proc expected_side {name} {
  switch -regexp -- $name {
    {^(in_|desc_)} { return west }
    {^(lane_|fwd_clk|core_clk$|scan_clk$)} { return east }
    {^h} { return north }
    {^(core_rst_n|anchor|scan_)} { return south }
  }
  return unknown
}

proc group_of {name} {
  if {[regexp {^(in_data|lane_data)\[(\d+)\]$} $name -> bus bit]} {
    return [expr {$bit / 32}]
  }
  if {[regexp {^desc_length\[(\d+)\]$} $name -> bit]} {
    return [expr {$bit / 11}]
  }
  if {[regexp {^(in_|desc_|lane_|fwd_clk)\w*\[(\d+)\]$} $name -> prefix index]} {
    return $index
  }
  return ""
}

set west_span {}
set east_span {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  if {$side ne [expected_side $name]} {
    miss "$name is on the $side side, not [expected_side $name]"
  }
  set group [group_of $name]
  if {$group ne "" && $side in {west east}} {
    set y [[$bterm getBBox] yMin]
    set span [expr {$side eq "west" ? "west_span" : "east_span"}]
    if {[dict exists [set $span] $group]} {
      lassign [dict get [set $span] $group] low high
      dict set $span $group [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
    } else {
      dict set $span $group [list $y $y]
    }
  }
}
foreach span {west_span east_span} {
  for {set group 1} {$group < 8} {incr group} {
    if {[lindex [dict get [set $span] $group] 1] >= [lindex [dict get [set $span] [expr {$group - 1}]] 0]} {
      miss "[lindex [split $span _] 0] pins of beam $group are not all below those of beam [expr {$group - 1}]"
    }
  }
}
foreach clock {core_clk scan_clk} {
  set y [[[$block findBTerm $clock] getBBox] yMin]
  if {$y <= [lindex [dict get $east_span 4] 1] || $y >= [lindex [dict get $east_span 3] 0]} {
    miss "$clock is not between lanes 3 and 4"
  }
}
for {set lane 0} {$lane < 8} {incr lane} {
  set y [[[$block findBTerm "fwd_clk\[$lane\]"] getBBox] yMin]
  set data_low [[[$block findBTerm "lane_data\[[expr {32 * $lane}]\]"] getBBox] yMin]
  set data_high [[[$block findBTerm "lane_data\[[expr {32 * $lane + 31}]\]"] getBBox] yMin]
  if {$y <= $data_low || $y >= $data_high} {
    miss "fwd_clk\[$lane\] does not stand among its lane's data pins"
  }
}

# Scan: every flop a scan flop with its enable from scan_en, except the reset synchronizer, whose
# flops are the plain ones that core_rst_n reaches through buffers and inverters alone
proc source_through_buffers {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set plain {}
set scan 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
    if {[source_through_buffers [[$inst findITerm SE] getNet]] ne "scan_en"} {
      miss "[$inst getName] takes its scan enable from elsewhere"
    }
    set scan_source [source_through_buffers [[$inst findITerm SI] getNet]]
    if {$scan_source ne [source_through_buffers [[$inst findITerm D] getNet]]} {
      incr stitched
    }
  } elseif {[string match DFF* $master]} {
    dict set plain [$inst getName] $inst
  }
}
set synchronizer {}
foreach round {1 2} {
  dict for {name inst} $plain {
    set origin [source_through_buffers [[$inst findITerm D] getNet]]
    if {$origin eq "core_rst_n" || [dict exists $synchronizer $origin]} {
      dict set synchronizer $name 1
    }
  }
}
dict for {name inst} $plain {
  if {![dict exists $synchronizer $name]} {
    miss "$name is a plain flop outside the reset synchronizer"
  }
}
puts "scan flops $scan, plain synchronizer flops [dict size $synchronizer], stitched $stitched"
if {[dict size $synchronizer] != 2} {
  miss "the reset synchronizer has [dict size $synchronizer] flops, not 2"
}

# Chains, once stitched: each scan_out reaches its scan_in through SI, every scan flop is on one
# chain, no chain leaves its clock tree (15 on core_clk, one on hclk), the core_clk chains differ by
# at most one flop, and no chain ends on a synchronizer's first stage.
if {$stitched > 0} {
  set on_chain 0
  set ahb_chains 0
  set core_lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set sources {}
    set last ""
    while {1} {
      set origin [source_through_buffers $net]
      if {$origin eq "scan_in\[$chain\]"} {
        break
      }
      set flop [$block findInst $origin]
      if {$flop eq "NULL" || ![string match SDFH* [[$flop getMaster] getName]] || $length > $scan} {
        miss "chain $chain breaks at '$origin'"
        break
      }
      if {$last eq ""} {
        set last $origin
      }
      dict set sources [clock_source [[$flop findITerm CLK] getNet]] 1
      incr length
      set net [[$flop findITerm SI] getNet]
    }
    incr on_chain $length
    set tree [lsort [dict keys $sources]]
    if {[llength $tree] != 1} {
      miss "chain $chain spans the clock trees of $tree"
    }
    if {[string match u_core_clock_mux/* $tree]} {
      lappend core_lengths $length
    } elseif {[string match u_ahb_clock_mux/* $tree]} {
      incr ahb_chains
    }
    if {[regexp {_sync/stage1} $last]} {
      miss "chain $chain ends on the synchronizer stage $last"
    }
    puts "chain $chain: $length flops on $tree, ending at $last"
  }
  if {$on_chain != $scan} {
    miss "$on_chain flops on the chains, $scan scan flops"
  }
  set core_chains [llength $core_lengths]
  if {$core_chains != 15 || $ahb_chains != 1} {
    miss "$core_chains chains on the core_clk tree and $ahb_chains on the hclk tree, not 15 and 1"
  }
  if {$core_chains > 0 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    miss "core_clk chains of [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
  }
} else {
  puts "chains not stitched yet"
}

# Signal routing from M1 to M7 at most
set layers {M1 M2 M3 M4 M5 M6 M7}
if {$settings(MIN_ROUTING_LAYER) ni $layers || $settings(MAX_ROUTING_LAYER) ne "M7"} {
  miss "signal routing layers $settings(MIN_ROUTING_LAYER) to $settings(MAX_ROUTING_LAYER), not within M1 to M7"
}

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
