# Scan chain trace and netlist

# Usage: SCAN_DB=DATABASE SCAN_WORK=FOLDER openroad -exit -no_init scripts/scan_trace.tcl
# Writes FOLDER/dlfb_carrier.v without power pins, and FOLDER/chains.txt with
# one line per chain: chain, flops, inverting cells, parity (1 inverts).

set work $::env(SCAN_WORK)
puts "scan_trace: reading $::env(SCAN_DB)"
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Write the netlist
write_verilog $work/dlfb_carrier.v
puts "scan_trace: wrote $work/dlfb_carrier.v"

# Find the next scan input or scan_out from a net, through buffers and
# inverters, keeping the number of inversions on the way. Hold repair can put
# a long string of buffers on a shift path, hence the depth.
proc next_link {net scan_out_net} {
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry current inverters
      if {[$current getName] eq $scan_out_net} {
        return [list out "" $inverters]
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst $inverters]
        }
        if {[regexp {^(BUF|HB)} $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next [list $out $inverters]
          }
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next [list $out [expr {$inverters + 1}]]
          }
        }
      }
    }
    set frontier $next
  }
  return [list none "" 0]
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}

# Follow each chain from scan_in to scan_out
set handle [open $work/chains.txt w]
set broken 0
set chained 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    puts "scan_trace: chain $chain has no scan_out"
    incr broken
    continue
  }
  set scan_out_net [[$scan_out getNet] getName]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inverters 0
  set ended ""
  while {$length <= [dict size $flops]} {
    lassign [next_link $net $scan_out_net] kind flop step
    incr inverters $step
    if {$kind ne "flop"} {
      set ended $kind
      break
    }
    dict incr flops [$flop getName]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$ended ne "out"} {
    puts "scan_trace: chain $chain breaks after $length flops"
    incr broken
    continue
  }
  incr chained $length
  set parity [expr {($length + $inverters) % 2}]
  puts "scan_trace: chain $chain, $length flops, $inverters inverters, parity $parity"
  puts $handle "$chain $length $inverters $parity"
}
close $handle

# Check that every scan flop is on exactly one chain
set unchained 0
set twice 0
dict for {name count} $flops {
  if {$count == 0} {
    incr unchained
  } elseif {$count > 1} {
    incr twice
  }
}
puts "scan_trace: [dict size $flops] scan flops, $chained chained, $unchained left out, $twice on two chains"
if {$broken || $unchained || $twice || $chain == 0} {
  puts "scan_trace: chains incomplete"
  exit 1
}
