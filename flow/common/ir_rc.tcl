# Supply resistance for IR drop

# Take every metal layer's resistance from the kit's extraction rules, the
# values that the routed layout's parasitics come from. The platform's
# estimates for wires (setRC.tcl) are fitted to timing and read M1 at more
# than twice the rules' value, and leave M8 and M9 at zero (PSM-0021).
set rules_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
set rules [open $rules_file]
set lines [split [read $rules] \n]
close $rules
for {set metal 1} {$metal <= 9} {incr metal} {
  set start [lsearch -exact $lines "Metal $metal RESOVER 0"]
  if {$start < 0 || ![regexp {^DIST count \d+ width (\S+)$} [lindex $lines [expr {$start + 1}]] -> width] ||
      ![regexp {^0 0 0 (\S+)$} [lindex $lines [expr {$start + 2}]] -> resistance] || $resistance <= 0} {
    error "ir_rc: no resistance of M$metal in $rules_file"
  }
  set_layer_rc -layer M$metal -resistance $resistance
  puts "ir_rc: M$metal [format %.4f [expr {$resistance * $width * 1000.0}]] ohm per square"
}
