# Nets across the SRAM columns, read from the database alone
# Sourced by the own clock report (routed layout), by the flow's clock tree stage (its closing
# check) and by the floorplan check (every signal net), so that all three judge a crossing by the
# same rule.

# Clock nets that may cross an SRAM column: the port buffer's wire to the clock mux, the lanes'
# feed and the trunk copies of the clock tree stage
set ::column_trunks {clock_trunk_* core_clk_port_buffer_net lane_clock_*}

proc designed_trunk {net_name} {
  foreach pattern $::column_trunks {
    if {[string match $pattern $net_name]} {
      return 1
    }
  }
  return 0
}

# The clock nets, traced from the core_clk and hclk pins through every cell whose output net has the
# CLOCK signal type, clock gates included. The signal type alone also marks the scan_clk nets ahead
# of the clock muxes, and one of them crosses the eastern column.
proc clock_nets_from_ports {block} {
  set clock_nets {}
  set pending {}
  foreach port {core_clk hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $clock_nets $net]} {
      continue
    }
    dict set clock_nets $net 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      foreach output [[$load getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"} {
          lappend pending $next
        }
      }
    }
  }
  return $clock_nets
}

# The SRAMs' outlines, each as {x0 y0 x1 y1} in dbu
proc sram_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# SRAM columns, west to east, each as {x0 y0 x1 y1 count} in dbu
proc sram_columns {block} {
  set columns {}
  foreach box [lsort -integer -index 0 [sram_boxes $block]] {
    lassign $box x0 y0 x1 y1
    set last [lindex $columns end]
    if {[llength $columns] > 0 && $x0 < [lindex $last 2]} {
      lassign $last column_x0 column_y0 column_x1 column_y1 count
      set last [list $column_x0 [expr {min($column_y0, $y0)}] [expr {max($column_x1, $x1)}] \
        [expr {max($column_y1, $y1)}] [incr count]]
      lset columns end $last
    } else {
      lappend columns [list $x0 $y0 $x1 $y1 1]
    }
  }
  return $columns
}

# Nets with pins west and east of a column, within its height, as {column net_name net span pins},
# where column counts from 0 in the west and span is the pins' half perimeter in dbu
proc column_crossings {nets columns} {
  set crossings {}
  foreach net $nets {
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set pins_x0 [tcl::mathfunc::min {*}$xs]
    set pins_x1 [tcl::mathfunc::max {*}$xs]
    set pins_y0 [tcl::mathfunc::min {*}$ys]
    set pins_y1 [tcl::mathfunc::max {*}$ys]
    set index 0
    foreach column $columns {
      lassign $column x0 y0 x1 y1
      if {$pins_x0 < $x0 && $pins_x1 > $x1 && $pins_y0 <= $y1 && $pins_y1 >= $y0} {
        set span [expr {$pins_x1 - $pins_x0 + $pins_y1 - $pins_y0}]
        lappend crossings [list $index [$net getName] $net $span [llength $xs]]
      }
      incr index
    }
  }
  return $crossings
}
