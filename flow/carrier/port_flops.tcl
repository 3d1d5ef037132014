# Port flop lookup

# Find the flop behind a pin's net, through at most two buffers or inverters
proc port_flop {net direction depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set io [$iterm getIoType]
    if {($direction eq "INPUT" && $io ne "INPUT") || ($direction eq "OUTPUT" && $io ne "OUTPUT")} continue
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] in {D QN}} {
        return $inst
      }
      continue
    }
    if {$depth > 0 && [regexp {^(BUF|INV)} $master]} {
      set pin [expr {$direction eq "INPUT" ? "Y" : "A"}]
      set next [[$inst findITerm $pin] getNet]
      if {$next ne "NULL"} {
        set found [port_flop $next $direction [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}
