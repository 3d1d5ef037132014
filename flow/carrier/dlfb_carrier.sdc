# Carrier partition constraints

# Select the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture flow}} {
  error "dlfb_carrier.sdc: unknown mode $mode"
}
puts "dlfb_carrier.sdc: mode $mode"

# Find objects by pattern, and stop on a pattern that matches nothing
proc matching {command patterns {direction ""}} {
  set filter [expr {$direction eq "" ? {} : [list -filter "direction == $direction"]}]
  set found {}
  foreach pattern $patterns {
    if {![llength [$command -quiet $pattern]]} {
      error "dlfb_carrier.sdc: $command matches nothing for $pattern"
    }
    lappend found {*}[$command -quiet {*}$filter $pattern]
  }
  if {![llength $found]} {
    error "dlfb_carrier.sdc: no $direction port among $patterns"
  }
  return $found
}

# Core clock
set period [dict get {func 1000 flow 1000 shift 10000 capture 10000} $mode]
create_clock -name clk -period $period [matching get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan controls
set scan_en [matching get_ports scan_en]
set test_mode [matching get_ports test_mode]
switch $mode {
  func {
    # Hold scan off, as in functional operation
    set_case_analysis 0 [list {*}$scan_en {*}$test_mode]
    # The scan inputs drive only SI pins (the floorplan check proves it on
    # the layout), and with scan_en low no SI pin reaches its flop's output,
    # so they have no functional path. Their hold buffers for the shift mode
    # would otherwise fail the at-speed setup check of the link budget. Hold
    # stays checked.
    set_false_path -setup -from [matching get_ports scan_in* input]
  }
  shift {
    # Hold shift on, with every clock gate open
    set_case_analysis 1 [list {*}$scan_en {*}$test_mode]
  }
  capture {
    # Hold the flops on D for the capture cycle
    set_case_analysis 0 $scan_en
    # Hold every clock gate open for the capture cycle
    set_case_analysis 1 $test_mode
  }
  flow {
    # Hold the clock gates as in functional operation
    set_case_analysis 0 $test_mode
    # Leave scan_en free so that repair sees the shift paths. It is static
    # while clk runs at speed and changes at most once a shift period, so its
    # own paths get ten cycles.
    set_multicycle_path -setup 10 -from $scan_en
    set_multicycle_path -hold 9 -from $scan_en
    # Give the scan inputs the shift period for setup too, as scan_en, so
    # that their hold repair is not held back by an at-speed setup check
    set_multicycle_path -setup 10 -from [matching get_ports scan_in* input]
    set_multicycle_path -hold 9 -from [matching get_ports scan_in* input]
  }
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM by 10%, because its Liberty is a typical view only
set sram_cells [matching get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
#
# Every port but scan_en and test_mode has a flop next to its pin, and the top
# registers the other end. The link from the top's flop to the partition's
# flop uses about 250 ps of the 1000 ps period, and the rest covers the skew
# between the top's tree and the partition's own. The partition keeps 150 ps
# for its side of every port: a port flop's clock-to-output or setup time, its
# port buffer, and the port flop's offset from the mean clock arrival (30 ps
# at most). So the delay outside is 1000 - 30 - 150 = 820 ps on the links.
#
# The encoder and symbol pins reach the top's south pins through wire alone,
# so outside the partition they see the top's budget plus 150 ps for up to
# 180 um of M7 across the south row and the top's port buffer: 400 + 150 ps
# on enc_out_*, 450 + 150 ps on enc_in_* and sym_*.
# Delays are absolute, so the shift and capture modes keep them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 820

# Links from the top. Every link input comes from a flop in the top, whose
# clock-to-output alone is 38 ps at the fast corner, so the earliest arrival
# is taken as 40 ps. With 5% OCV on a tree of about 450 ps and a minimum of
# 0, the window between hold and setup on a link would be 20 ps at the slow
# corner. Flat timing across both levels checks the real path.
set link_inputs [matching get_ports {rst_n frame_start pkt_* rgn_* cfg_*} input]
set_input_delay {*}$outside -max $budget $link_inputs
set_input_delay {*}$outside -min 40 $link_inputs

# Links to the top
set link_outputs [matching get_ports {pkt_credit rgn_credit cfg_*} output]
set_output_delay {*}$outside -max $budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Encoder streams
set ports [matching get_ports enc_out_* input]
set_input_delay {*}$outside -max 550 $ports
set_input_delay {*}$outside -min 0 $ports
set ports [matching get_ports enc_out_* output]
set_output_delay {*}$outside -max 550 $ports
set_output_delay {*}$outside -min 0 $ports
set ports [matching get_ports enc_in_* input]
set_input_delay {*}$outside -max 600 $ports
set_input_delay {*}$outside -min 0 $ports
set ports [matching get_ports enc_in_* output]
set_output_delay {*}$outside -max 600 $ports
set_output_delay {*}$outside -min 0 $ports

# Symbols
set symbol_outputs [matching get_ports sym_* output]
set_output_delay {*}$outside -max 600 $symbol_outputs
set_output_delay {*}$outside -min 0 $symbol_outputs

# Scan chains, on links like the rest
set scan_inputs [matching get_ports {scan_in* scan_en test_mode} input]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [matching get_ports scan_out* output]
set_output_delay {*}$outside -max $budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
