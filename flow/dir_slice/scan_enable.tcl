# Scan enable ahead of repair

# Free scan_en, then buffer its net on its own before repair_design. Left
# in repair's queue, where port nets come last, the net's 8,402 pins were
# estimated again each time repair resized a flip-flop, and repair_design
# took over 100 minutes (runs S11 and S12). Buffered first, it takes 5.
source [file join [file dirname [info script]] .. common free_scan_enable.tcl]
estimate_parasitics -placement
rsz::repair_net_cmd [get_nets scan_en] 0 0 0
