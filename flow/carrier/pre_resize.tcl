# Placement repair set-up

# Free test_mode for design repair. The flow's mode holds it low by case
# analysis, which keeps repair off its net, but it drives the SE pin of
# every clock gate and must meet the slew limit in the scan modes. Later
# stages read the constraints again, so the case analysis returns.
unset_case_analysis [get_ports test_mode]
puts "pre_resize: test_mode free for design repair"
