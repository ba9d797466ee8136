# Scan flop replacement

source [file join [file dirname [info script]] load.tcl]
read_slow_corner
read_db $build/2_2_macros.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# The reset synchronizer stays plain, because a scan flop has no asynchronous path and its first
# stage must see core_rst_n in every mode.
set keep_plain {}
foreach inst [wrapper_instances reset_sync] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    dict set keep_plain [$inst getName] 1
  }
}

# Each plain flop becomes the scan flop of the same drive. SI is tied to the flop's own D until the
# chains are stitched, so the flop captures the same value whatever scan_en does.
set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $keep_plain $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}

# Every flop is now a scan flop or one of the reset synchronizer's
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![dict exists $keep_plain [$inst getName]]} {
    puts "plain flop left: [$inst getName] ($master_name)"
    incr plain
  }
}
if {$plain > 0 || $kept != [dict size $keep_plain]} {
  error "$plain plain flops left outside the reset synchronizer, $kept of [dict size $keep_plain] synchronizer flops found"
}
puts "Scan replacement: $replaced flops replaced, $kept reset synchronizer flops kept plain"

write_db $build/2_3_scan.odb
