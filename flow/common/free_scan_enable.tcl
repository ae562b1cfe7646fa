# Scan enable repair

# repair_design leaves a net alone while case analysis holds it, and the
# function-mode SDC holds scan_en at 0, so the scan enables of every flop
# would keep the slew of one port. Lift the case analysis for this stage's
# repair only, since the next stage reads the SDC again.
unset_case_analysis [get_ports scan_en]
puts "free_scan_enable.tcl: scan_en is free for repair_design"
