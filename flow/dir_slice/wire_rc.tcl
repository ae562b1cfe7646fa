# Wire parasitics

# Take the platform's layer values, then estimate signal wires as M4 and M5.
# The buses run hundreds of microns along the band and over the banks on
# the upper layers, where the platform's average of M2 to M7 would double
# their resistance and call for a repeater every 40 um.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {M4 M5}
