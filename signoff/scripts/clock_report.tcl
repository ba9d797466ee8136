# Clock tree figures of the functional mode at one corner
# Run: ODB=... PARASITICS=file.spef CORNER=SS|FF|TT openroad -no_init -no_splash -exit signoff/scripts/clock_report.tcl

source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] sram_columns.tcl]
set corner $::env(CORNER)
if {[catch {load_corner $corner} message]} {
  puts "clock_report: $message"
  exit 1
}

# Limits of the specification, in ps
set insertion_limit 350.0
set skew_limit 80.0
set lane_spread_limit 150.0
set port_register_limit 25.0
set sram_register_limit 40.0
set slew_limit 60.0

set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "  MISS $text"
}

# Late arrival of the rising clock edge, as the constraints derate it, counted from the port
# buffer at the core_clk pin. Every figure compares arrivals of the same kind, so the derate scales them
# all alike.
proc pin_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc arrival {pin} {
  global clock_pin_arrival
  return [expr {[pin_arrival $pin] - $clock_pin_arrival}]
}

proc instance_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set sinks [instance_of $pin] $pin
    }
  }
  return $sinks
}

if {$corner in {SS FF}} {
  if {[catch {clock_root_pin} root]} {
    puts "clock_report: $root"
    exit 1
  }
  set clock_pin_arrival [pin_arrival $root]

  # core_clk sinks: registers, then the SRAM clock pins
  set register_sinks [clock_sinks core_clk]
  set sram_pins {}
  foreach inst [get_cells -filter "ref_name == fakeregfile_128x64" *] {
    foreach name {wclk rclk} {
      lappend sram_pins [get_pins [get_full_name $inst]/$name]
    }
  }
  if {[dict size $register_sinks] == 0 || [llength $sram_pins] != 16} {
    puts "clock_report: [dict size $register_sinks] core_clk registers and [llength $sram_pins] SRAM clock pins found"
    exit 1
  }

  set arrivals {}
  dict for {name pin} $register_sinks {
    dict set arrivals $name [arrival $pin]
  }
  set register_values [dict values $arrivals]
  set sram_arrivals {}
  foreach pin $sram_pins {
    dict set sram_arrivals [get_full_name $pin] [arrival $pin]
  }
  set sink_values [concat $register_values [dict values $sram_arrivals]]

  set forwarded {}
  for {set lane 0} {$lane < 8} {incr lane} {
    dict set forwarded $lane [arrival [sta::find_pin [format {fwd_clk[%d]} $lane]]]
  }

  set earliest [tcl::mathfunc::min {*}$sink_values]
  set latest [tcl::mathfunc::max {*}$sink_values]
  set latest_forwarded [tcl::mathfunc::max {*}[dict values $forwarded]]
  set earliest_forwarded [tcl::mathfunc::min {*}[dict values $forwarded]]
  set mean [expr {[tcl::mathop::+ {*}$register_values] / [llength $register_values]}]

  puts "clock_report: $corner, [dict size $register_sinks] core_clk registers, [llength $sram_pins] SRAM clock pins"
  puts [format "  %-18s %6.1f ps after the outside edge, the zero of what follows" \
    [get_full_name $root] $clock_pin_arrival]
  puts [format "  register arrival  %6.1f to %6.1f ps, mean %6.1f ps" \
    [tcl::mathfunc::min {*}$register_values] [tcl::mathfunc::max {*}$register_values] $mean]
  puts [format "  SRAM arrival      %6.1f to %6.1f ps" \
    [tcl::mathfunc::min {*}[dict values $sram_arrivals]] [tcl::mathfunc::max {*}[dict values $sram_arrivals]]]
  dict for {lane value} $forwarded {
    puts [format "  fwd_clk\[%d\]        %6.1f ps" $lane $value]
  }

  # Insertion delay at every sink and forwarded clock pin
  set insertion [expr {max($latest, $latest_forwarded)}]
  puts [format "FIGURE insertion_%s_ps %.1f" $corner $insertion]
  if {$insertion > $insertion_limit} {
    fail [format "insertion delay %.1f ps over %.0f ps" $insertion $insertion_limit]
  }

  # Skew over every core_clk sink
  set skew [expr {$latest - $earliest}]
  puts [format "FIGURE skew_%s_ps %.1f" $corner $skew]
  if {$skew > $skew_limit} {
    fail [format "core_clk skew %.1f ps over %.0f ps" $skew $skew_limit]
  }

  # Lane to lane
  set lane_spread [expr {$latest_forwarded - $earliest_forwarded}]
  puts [format "FIGURE lane_spread_%s_ps %.1f" $corner $lane_spread]
  if {$lane_spread > $lane_spread_limit} {
    fail [format "forwarded clocks spread over %.1f ps, limit %.0f ps" $lane_spread $lane_spread_limit]
  }

  # Port registers against the mean arrival that the port budgets count from
  set port_registers {}
  set west_inputs [get_ports {in_data[*] in_valid[*] in_sof[*] desc_length[*] desc_dummy[*] desc_valid[*]}]
  foreach inst [get_fanout -from $west_inputs -endpoints_only -only_cells -flat] {
    dict set port_registers [get_full_name $inst] west_input
  }
  foreach inst [get_fanout -from [get_ports anchor] -endpoints_only -only_cells -flat] {
    dict set port_registers [get_full_name $inst] anchor
  }
  foreach inst [get_fanin -to [get_ports {in_ready[*] desc_ready[*]}] -startpoints_only -only_cells -flat] {
    dict set port_registers [get_full_name $inst] ready
  }
  set port_offsets {}
  dict for {name kind} $port_registers {
    if {[dict exists $arrivals $name]} {
      dict set port_offsets $name [expr {[dict get $arrivals $name] - $mean}]
    }
  }
  set kinds [lsort -unique [dict values $port_registers]]
  if {[dict size $port_offsets] == 0 || [llength $kinds] != 3} {
    fail "port registers not found ([dict size $port_offsets] registers, kinds $kinds)"
  } else {
    set offsets [dict values $port_offsets]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    puts [format "  port registers    %d, %+.1f to %+.1f ps from the mean" [llength $offsets] $low $high]
    puts [format "FIGURE port_register_offset_%s_ps %.1f" $corner [expr {max(-$low, $high)}]]
    set outside 0
    dict for {name offset} $port_offsets {
      if {abs($offset) > $port_register_limit} {
        if {$outside < 10} {
          puts [format "    %s (%s) %+.1f ps" $name [dict get $port_registers $name] $offset]
        }
        incr outside
      }
    }
    if {$outside > 0} {
      fail [format "%d port registers beyond +-%.0f ps of the mean, worst %+.1f ps" $outside \
        $port_register_limit [expr {-$low > $high ? $low : $high}]]
    }
  }

  # SRAM clock pins against the registers that drive their inputs
  set worst_sram 0.0
  set outside 0
  foreach pin $sram_pins {
    set inst [instance_of $pin]
    set port_prefix [string index [get_property $pin lib_pin_name] 0]
    set inputs [get_pins $inst/${port_prefix}*_in*]
    set sram_arrival [dict get $sram_arrivals [get_full_name $pin]]
    set drivers 0
    foreach register [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
      set name [get_full_name $register]
      if {![dict exists $arrivals $name]} {
        continue
      }
      incr drivers
      set offset [expr {$sram_arrival - [dict get $arrivals $name]}]
      if {abs($offset) > abs($worst_sram)} {
        set worst_sram $offset
      }
      if {abs($offset) > $sram_register_limit} {
        if {$outside < 10} {
          puts [format "    %s %+.1f ps from %s" [get_full_name $pin] $offset $name]
        }
        incr outside
      }
    }
    if {$drivers == 0} {
      fail "no registers found behind [get_full_name $pin]"
    }
  }
  puts [format "FIGURE sram_register_offset_%s_ps %.1f" $corner [expr {abs($worst_sram)}]]
  if {$outside > 0} {
    fail [format "%d SRAM input registers beyond +-%.0f ps of their SRAM clock pin, worst %+.1f ps" \
      $outside $sram_register_limit $worst_sram]
  }
}

if {$corner eq "TT"} {
  # Slew at every pin of the clock nets: tree buffers, clock gates, muxes and sinks
  set pins 0
  set worst 0.0
  set worst_pin ""
  set outside 0
  set clock_nets [sta::find_all_clk_nets]
  foreach db_net $clock_nets {
    set net [get_nets [$db_net getName]]
    set net_pins [get_pins -of_objects $net]
    if {[llength $net_pins] != [llength [$db_net getITerms]]} {
      fail "pins of clock net [$db_net getName] not all found"
    }
    foreach port_name [lmap term [$db_net getBTerms] {$term getName}] {
      lappend net_pins [sta::find_pin $port_name]
    }
    foreach pin $net_pins {
      set slew [get_property $pin slew_max]
      incr pins
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $slew_limit} {
        if {$outside < 10} {
          puts [format "    %s %.1f ps" [get_full_name $pin] $slew]
        }
        incr outside
      }
    }
  }
  puts "clock_report: TT, $pins clock pins on [llength $clock_nets] clock nets"
  if {$pins == 0} {
    fail "no clock pins found"
  }
  puts [format "  worst slew %.1f ps at %s" $worst $worst_pin]
  puts [format "FIGURE clock_slew_TT_ps %.1f" $worst]
  if {$outside > 0} {
    fail [format "%d clock pins over %.0f ps of slew, worst %.1f ps" $outside $slew_limit $worst]
  }
}

# Clock nets across the SRAM columns. The geometry is the same at every corner.
set block [ord::get_db_block]
set units [$block getDefUnits]

set clock_nets [clock_nets_from_ports $block]
set sram_boxes [sram_boxes $block]
set columns [sram_columns $block]
puts "clock_report: [dict size $clock_nets] clock nets of core_clk and hclk, [llength $sram_boxes] SRAMs in [llength $columns] columns"
set column_names {}
foreach column $columns {
  lassign $column x0 y0 x1 y1 count
  set name [format %c [expr {65 + [llength $column_names]}]]
  lappend column_names $name
  puts [format "  column %s  x %.1f to %.1f um, y %.1f to %.1f um, %d SRAMs" $name \
    [expr {double($x0) / $units}] [expr {double($x1) / $units}] \
    [expr {double($y0) / $units}] [expr {double($y1) / $units}] $count]
}

# Wire length of a net in dbu, from its routed path segments or else from its global-route guides.
# A guide covers whole gcells, and we count it from the centre of its first gcell to the centre of
# its last, which is its long side less its short side.
proc net_route_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    set length 0
    while {[$paths getNextPath $path]} {
      set point [$path cget -point]
      set x [$point getX]
      set y [$point getY]
      while {[$paths getNextShape $shape]} {
        set point [$shape cget -point]
        incr length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
        set x [$point getX]
        set y [$point getY]
      }
    }
    return [list routed $length]
  }
  set guides [$net getGuides]
  if {[llength $guides] > 0} {
    set length 0
    foreach guide $guides {
      set box [$guide getBox]
      incr length [expr {abs([$box dx] - [$box dy])}]
    }
    return [list guides $length]
  }
  return {}
}

# Routed wire segments of a net that lie over an SRAM, as a count. A trunk of the flow's own must
# pass between two SRAMs of a column, never over one.
proc segments_over_srams {net} {
  global sram_boxes
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set over 0
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      set next_x [$point getX]
      set next_y [$point getY]
      foreach box $sram_boxes {
        lassign $box x0 y0 x1 y1
        if {min($x, $next_x) < $x1 && max($x, $next_x) > $x0 && min($y, $next_y) < $y1
            && max($y, $next_y) > $y0} {
          incr over
        }
      }
      set x $next_x
      set y $next_y
    }
  }
  return $over
}

# Nets with pins west and east of a column, within its height
set crossings {}
foreach crossing [column_crossings [dict keys $clock_nets] $columns] {
  lset crossing 0 [lindex $column_names [lindex $crossing 0]]
  lappend crossings $crossing
}

# One line a crossing, longest detours first in each column
set rows {}
foreach crossing $crossings {
  lassign $crossing name net_name net span pins
  set route [net_route_length $net]
  set ratio [expr {[llength $route] > 0 ? double([lindex $route 1]) / $span : 1e9}]
  lappend rows [list $name $net_name $route $span $pins $ratio $net]
}
set rows [lsort -index 0 [lsort -real -decreasing -index 5 $rows]]
set undesigned {}
set unrouted {}
set over_srams {}
set worst ""
set worst_ratio 0.0
foreach row $rows {
  lassign $row name net_name route span pins ratio net
  set designed [designed_trunk $net_name]
  if {[llength $route] == 0} {
    set length_text "no route"
    lappend unrouted $net_name
  } else {
    lassign $route source length
    set length_text [format "%.1f um %s" [expr {double($length) / $units}] $source]
  }
  set over [segments_over_srams $net]
  puts [format "  %s  %-60s %-18s %6.1f um span  %3d pins%s%s" $name $net_name $length_text \
    [expr {double($span) / $units}] $pins [expr {$designed ? "  designed trunk" : ""}] \
    [expr {$over > 0 ? "  $over segments over an SRAM" : ""}]]
  if {$designed} {
    if {[string match clock_trunk_* $net_name] && $over > 0 && $net_name ni $over_srams} {
      lappend over_srams $net_name
    }
    continue
  }
  if {$net_name ni $undesigned} {
    lappend undesigned $net_name
  }
  if {[llength $route] > 0 && $ratio > $worst_ratio} {
    set worst_ratio $ratio
    set worst [format "%s, %.1f um for %.1f um of span" $net_name \
      [expr {double($length) / $units}] [expr {double($span) / $units}]]
  }
}
foreach name $column_names {
  puts "  column $name crossed by [llength [lsearch -all -index 0 $rows $name]] clock nets"
}
puts "FIGURE column_crossing_clock_nets_$corner [llength $undesigned]"
if {[llength $columns] == 0 || [dict size $clock_nets] == 0} {
  fail "column crossings not measured ([llength $columns] SRAM columns, [dict size $clock_nets] clock nets)"
}
if {[llength $unrouted] > 0} {
  fail "[llength $unrouted] clock nets across an SRAM column have no route: [lrange $unrouted 0 9]"
}
if {[llength $over_srams] > 0} {
  fail "[llength $over_srams] trunks cross a column over an SRAM, not between two: [lrange $over_srams 0 9]"
}
if {[llength $undesigned] > 0} {
  set text "[llength $undesigned] clock nets cross an SRAM column outside the designed trunks"
  if {$worst ne ""} {
    append text ", worst $worst"
  }
  fail $text
}

if {[llength $failures] > 0} {
  puts "clock_report: FAIL at $corner, [join $failures {; }]"
  exit 1
}
puts "clock_report: PASS at $corner"
