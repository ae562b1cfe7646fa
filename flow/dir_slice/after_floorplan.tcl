# After the floorplan
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] hub_region.tcl]
