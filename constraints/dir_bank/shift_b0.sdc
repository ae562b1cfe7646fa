# dir_bank scan shift mode, B0 stepping

# Stepping
# The A0 constraints with the B0 figures of margins.tcl: 10 ps of hold
# uncertainty, 80 ps data and 50 ps clock transition. The setting is put
# back afterwards, so that a later SDC in the same session reads its own.
set a0_stepping [expr {[info exists ::env(REPAIR_STEPPING)] ? $::env(REPAIR_STEPPING) : ""}]
set ::env(REPAIR_STEPPING) B0
source constraints/dir_bank/shift.sdc
set ::env(REPAIR_STEPPING) $a0_stepping
