# Pin placement

source [file join [file dirname [info script]] load.tcl]
read_slow_corner
read_db $build/2_3_scan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]
set die_bottom [microns [$die yMin]]
set die_top [microns [$die yMax]]

# Beam stripes, beam 0 at the top, as the floorplan stage laid them out
set beam_top [[odb::dbDoubleProperty_find $block beam_top_um] getValue]
set beam_bottom [[odb::dbDoubleProperty_find $block beam_bottom_um] getValue]
set stripe [expr {($beam_top - $beam_bottom) / 8.0}]

# Horizontal pins on M4 (west and east edges), vertical pins on M5 (north and south edges), each
# centred on a routing track
set track_offset 0.012
set track_pitch 0.048

proc on_track {position} {
  global track_offset track_pitch
  return [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
}

proc place_edge_pin {name side position} {
  global die_left die_right die_bottom die_top
  set position [on_track $position]
  switch $side {
    west {
      place_pin -pin_name $name -layer M4 -location [list $die_left $position] -pin_size {0.24 0.024} \
        -force_to_die_boundary
    }
    east {
      place_pin -pin_name $name -layer M4 -location [list $die_right $position] -pin_size {0.24 0.024} \
        -force_to_die_boundary
    }
    north {
      place_pin -pin_name $name -layer M5 -location [list $position $die_top] -pin_size {0.024 0.24} \
        -force_to_die_boundary
    }
    south {
      place_pin -pin_name $name -layer M5 -location [list $position $die_bottom] -pin_size {0.024 0.24} \
        -force_to_die_boundary
    }
  }
}

# Names spread evenly from first to last, in order
proc place_row {names side first last} {
  set count [llength $names]
  set step [expr {($last - $first) / ($count + 1.0)}]
  set index 1
  foreach name $names {
    place_edge_pin $name $side [expr {$first + $index * $step}]
    incr index
  }
}

proc bits {bus high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# West edge, each beam's symbol port and descriptor port in its own stripe
for {set beam 0} {$beam < 8} {incr beam} {
  set names [bits in_data [expr {32 * $beam + 31}] [expr {32 * $beam}]]
  lappend names "in_valid\[$beam\]" "in_sof\[$beam\]" "in_ready\[$beam\]"
  lappend names {*}[bits desc_length [expr {11 * $beam + 10}] [expr {11 * $beam}]]
  lappend names "desc_dummy\[$beam\]" "desc_valid\[$beam\]" "desc_ready\[$beam\]"
  set stripe_top [expr {$beam_top - $beam * $stripe}]
  place_row $names west $stripe_top [expr {$stripe_top - $stripe}]
}

# East edge, each lane in its stripe with the forwarded clock in the middle of its 34 data pins
for {set lane 0} {$lane < 8} {incr lane} {
  set names [bits lane_data [expr {32 * $lane + 31}] [expr {32 * $lane + 15}]]
  lappend names "fwd_clk\[$lane\]"
  lappend names {*}[bits lane_data [expr {32 * $lane + 14}] [expr {32 * $lane}]]
  lappend names "lane_valid\[$lane\]" "lane_sfm\[$lane\]"
  set stripe_top [expr {$beam_top - $lane * $stripe}]
  place_row $names east $stripe_top [expr {$stripe_top - $stripe}]
}

# Clock inputs on the east edge at mid-height, between lanes 3 and 4, in the gap that the even
# spread leaves at the stripe boundary
set middle [expr {$beam_top - 4 * $stripe}]
set lane_step [expr {$stripe / 36.0}]
place_edge_pin core_clk east [expr {$middle + 0.3 * $lane_step}]
place_edge_pin scan_clk east [expr {$middle - 0.3 * $lane_step}]

# North edge, AHB-Lite, with hclk near the middle
set names {hresetn hsel}
lappend names {*}[bits htrans 1 0] hwrite {*}[bits hsize 2 0] hready {*}[bits haddr 11 0]
lappend names {*}[bits hwdata 31 0] hclk {*}[bits hrdata 31 0] hreadyout hresp
place_row $names north $die_left $die_right

# South edge, the anchor and reset at the channel between the SRAM columns, where the scheduler
# sits, and the scan ports on either side
set column_a_edges {}
set column_b_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      lappend column_a_edges [microns [$box xMax]]
    } else {
      lappend column_b_edges [microns [$box xMin]]
    }
  }
}
set channel_left [tcl::mathfunc::max {*}$column_a_edges]
set channel_right [tcl::mathfunc::min {*}$column_b_edges]
set channel [expr {($channel_left + $channel_right) / 2.0}]
place_row {scan_mode scan_en core_rst_n anchor} south [expr {$channel - 2.0}] [expr {$channel + 2.0}]
place_row [bits scan_in 15 0] south $die_left [expr {$channel - 3.0}]
place_row [bits scan_out 15 0] south [expr {$channel + 3.0}] $die_right

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "unplaced ports: $unplaced"
}

write_db $build/2_4_pins.odb
