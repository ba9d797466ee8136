# Routed nets across each SRAM column, over each SRAM, through the crossings and round the ends

read_db $::env(DEMAND_ODB)
set block [ord::get_db_block]
set units [$block getDefUnits]

# Columns west to east, each with its SRAMs from north to south
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
}
if {[dict size $columns] != 2} {
  error "found [dict size $columns] SRAM columns, not 2"
}
set column_names {}
foreach x [lsort -integer [dict keys $columns]] {
  set srams [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} [dict get $columns $x]]
  dict set column_names [format %c [expr {65 + [dict size $column_names]}]] $srams
}

proc place_of {y srams} {
  if {$y > [[[lindex $srams 0] getBBox] yMax]} {
    return "north end"
  }
  if {$y < [[[lindex $srams end] getBBox] yMin]} {
    return "south end"
  }
  foreach sram $srams {
    if {$y >= [[$sram getBBox] yMin] && $y <= [[$sram getBBox] yMax]} {
      return "over [string map {\\ ""} [$sram getName]]"
    }
  }
  return "crossings"
}

# A net counts once at each place where one of its horizontal wires spans the whole column
set counts {}
set routed 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set kind [expr {$type eq "CLOCK" ? "clock" : "signal"}]
  set seen {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous ""
      set layer [[$decoder getLayer] getName]
    }
    if {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
    if {$op ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      continue
    }
    set point [lrange [$decoder getPoint] 0 1]
    if {$previous ne ""} {
      lassign $previous x0 y0
      lassign $point x1 y1
      if {$y0 == $y1} {
        dict for {name srams} $column_names {
          set box [[lindex $srams 0] getBBox]
          if {min($x0, $x1) <= [$box xMin] && max($x0, $x1) >= [$box xMax]} {
            set key [list $name [place_of $y0 $srams] $kind $layer]
            if {$key ni $seen} {
              lappend seen $key
              dict incr counts $key
            }
          }
        }
      }
    }
    set previous $point
  }
}
if {$routed == 0} {
  error "no routed nets in $::env(DEMAND_ODB)"
}

set out [open $::env(DEMAND_FILE) w]
puts $out [format "%-6s %-44s %-7s %-5s %s" column place kind layer nets]
foreach key [lsort [dict keys $counts]] {
  puts $out [format "%-6s %-44s %-7s %-5s %d" {*}$key [dict get $counts $key]]
}
close $out
puts "column_demand: $routed routed nets, table in $::env(DEMAND_FILE)"
