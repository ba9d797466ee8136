# Scan chains traced through the netlist of a database, and the netlist for the shift simulation
# Run: ODB=... SCAN_BUILD=build/own/scan openroad -no_init -no_splash -exit signoff/scripts/scan_chains.tcl

set database $::env(ODB)
set work $::env(SCAN_BUILD)
if {![file exists $database]} {
  puts "scan_chains: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
file mkdir $work

set chain_count 16

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Scan inputs and scan_out ports reached from a net through buffers and inverters, each with the
# number of inverters passed. Other loads are functional logic and end the search.
proc chain_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
        }
      }
    }
  }
  return $found
}

# Follow each chain from its scan input. Each scan flop stores its SI and drives QN, which adds one
# inversion.
set flops_in_chains {}
set rows {}
set problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$port getNet]
  set inversions 0
  set flops {}
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {
        expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]}
      }]
      lappend problems "chain $chain breaks after [llength $flops] flops, at net [$net getName]:\
        [llength $loads] scan loads ([join $names {, }])"
      break
    }
    lassign [lindex $loads 0] kind target passed
    incr inversions $passed
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at $target"
      }
      break
    }
    if {[dict exists $flops_in_chains [$target getName]]} {
      lappend problems "chain $chain loops back to [$target getName]"
      break
    }
    dict set flops_in_chains [$target getName] $chain
    lappend flops $target
    incr inversions
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain stops at [$target getName], whose QN is open"
      break
    }
  }
  if {[llength $flops] > 0} {
    lappend rows [list $chain [llength $flops] $inversions [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
}

# Every scan flop on a chain, each on one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
    if {![dict exists $flops_in_chains [$inst getName]]} {
      if {[llength $problems] < 20} {
        lappend problems "[$inst getName] is on no chain"
      }
    }
  }
}

# Cross-check against the flow's own chain report, where one from before this database stands in
# its folder or the one above
set flow_report ""
foreach folder [list [file dirname $database] [file dirname [file dirname $database]]] {
  set candidate [file join $folder reports scan_chains.txt]
  if {[file exists $candidate] && [file mtime $candidate] <= [file mtime $database]} {
    set flow_report $candidate
    break
  }
}
if {$flow_report ne ""} {
  set file [open $flow_report]
  set flow_lengths {}
  foreach line [split [string trim [read $file]] "\n"] {
    dict incr flow_lengths [lindex $line 0]
  }
  close $file
  foreach row $rows {
    lassign $row chain length
    if {![dict exists $flow_lengths $chain] || [dict get $flow_lengths $chain] != $length} {
      lappend problems "chain $chain traced with $length flops, the flow's report lists\
        [expr {[dict exists $flow_lengths $chain] ? [dict get $flow_lengths $chain] : 0}]"
    }
  }
  puts "scan_chains: lengths checked against $flow_report"
} else {
  puts "scan_chains: no chain report of the flow from before $database, lengths from the netlist alone"
}

puts "scan_chains: $scan_flops scan flops, [dict size $flops_in_chains] on chains"
foreach row $rows {
  lassign $row chain length inversions
  puts [format "  chain %2d  %4d flops  %4d inversions" $chain $length $inversions]
}
if {[llength $rows] != $chain_count} {
  lappend problems "[llength $rows] of $chain_count chains traced"
}
if {[llength $problems] > 0} {
  puts "scan_chains: FAIL"
  foreach problem $problems {
    puts "  $problem"
  }
  exit 1
}

# Chain, length, inversions, first and last flop
set file [open $work/chains.txt w]
foreach row $rows {
  puts $file $row
}
close $file

# Netlist without the cells that have no function (taps, fillers, decaps, diodes)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]
        || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $work/netlist.v
puts "scan_chains: netlist written to $work/netlist.v"
