# Scan flop swap

# Swap the flops by database edits, because scan_replace crashes on ASAP7. SI
# loops back to the flop's own QN until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en getNet]

# Collect the flops first, since the swap edits the instance list
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Swap each flop, keeping its name and nets
set count 0
foreach flop $flops {
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> size flavour
  set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "scan_swap: no SDFHx${size}_ASAP7_75t_$flavour for [$flop getName]"
  }
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    error "scan_swap: $name drives nothing"
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr count
}

puts "scan_swap: $count flops replaced by scan flops"
