# dir_bank power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and M5 straps
# The straps run over the SRAMs too, since nothing above M5 could join
# straps of their own to the rest of the grid. They are wide for the SRAMs,
# which draw about 4.3 mA each and are fed from the pin rows in the middle
# of their height.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $::env(BANK_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM rails
# Join the SRAMs' M4 rails to the straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}
