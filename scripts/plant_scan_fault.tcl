# Scan check fault

# Writes the placed partition's netlist with one flop taken out of its chain:
# the next flop's scan input is moved to the removed flop's own scan input,
# which shortens the chain by one and flips its polarity.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Return the scan flop that drives a net, or an empty string
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Skip the first flop that sits between two others on a chain
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  set skipped [scan_driver [$si getNet]]
  if {$skipped eq ""} continue
  set earlier_net [[$skipped findITerm SI] getNet]
  if {[scan_driver $earlier_net] eq ""} continue
  $si disconnect
  $si connect $earlier_net
  puts "fault: SI of [$inst getName] moved past [$skipped getName]"
  break
}

write_verilog $::env(FAULT_NETLIST)
puts "fault: wrote $::env(FAULT_NETLIST)"
