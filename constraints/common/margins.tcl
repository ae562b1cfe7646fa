# Margins and design rules

# The flow sets REPAIR_STEPPING to B0 so that repair meets the B0 stepping's
# tighter hold and transition figures, and the B0 ECO then stays within its
# change budget. Sign-off leaves it unset and reads the A0 figures.
set stepping A0
if {[info exists ::env(REPAIR_STEPPING)] && $::env(REPAIR_STEPPING) ne ""} {
  set stepping $::env(REPAIR_STEPPING)
}
switch -- $stepping {
  A0 {
    set hold_uncertainty 5
    set data_transition 120
    set clock_transition 70
  }
  B0 {
    set hold_uncertainty 10
    set data_transition 80
    set clock_transition 50
  }
  default {
    error "REPAIR_STEPPING is $stepping, which is neither A0 nor B0"
  }
}

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have a typical view only, so their delays carry 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Transition limits
set_max_transition $data_transition [current_design]
set_max_transition -clock_path $clock_transition [all_clocks]
