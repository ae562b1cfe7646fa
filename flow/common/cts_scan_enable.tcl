# Scan enable after the clock tree

# The function-mode SDC holds scan_en at 0, which hides the shift paths
# from hold repair. Lift the case analysis for the repair after the tree,
# so that the chains get their hold buffers. The next stage reads the SDC
# again.
unset_case_analysis [get_ports scan_en]
puts "cts_scan_enable.tcl: scan_en is free for repair_timing"

# scan_en itself is static in both modes, so its own paths to the SE pins
# stay out of the repair
set_false_path -from [get_ports scan_en]
