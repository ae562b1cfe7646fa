# Scan enable ahead of repair

# Free scan_en, then buffer its net on its own before repair_design. Left
# in repair's queue, whose port nets come last, the net's 8,402 pins are
# estimated again each time repair resizes a flip-flop, which took
# repair_design from about 5 minutes to over 100 (runs S11 and S12).
source [file join [file dirname [info script]] .. common free_scan_enable.tcl]
estimate_parasitics -placement
rsz::repair_net_cmd [get_nets scan_en] 0 0 0
puts "scan_enable.tcl: scan_en drives [llength [get_pins -of_objects [get_nets scan_en] -filter direction==input]] pins after its repair"
