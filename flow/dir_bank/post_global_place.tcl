# After global placement

# Lift the sharer merge out of the tag channel
source [file join [file dirname [info script]] sharer_merge.tcl]

# Stitch the scan chains by location
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Join the new cells to the supplies
source [file join [file dirname [info script]] .. common connect_supplies.tcl]
