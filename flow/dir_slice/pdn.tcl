# dir_slice power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# at zero (PSM-0021)
source [file join [file dirname [info script]] supply_rc.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr { [$core dy] / double($dbu) }]

# Find the bank's via rows from its M5 supply pins inside its outline,
# leaving out the strap ends that its abstract shows on the edges
set bank [[ord::get_db] findMaster dir_bank]
set bank_height [expr { [$bank getHeight] / double($dbu) }]
set rows {}
foreach mterm [$bank getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] eq "M5" && [$box yMin] > 0 && \
           [$box yMax] < [$bank getHeight] } {
        lappend rows [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
  }
}
set rows [lsort -integer -unique $rows]
if { [llength $rows] == 0 } {
  error "pdn: dir_bank has no M5 supply pins"
}
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $bank && \
       ([$inst getOrient] ni {R0 MY} || [[$inst getBBox] yMin] != [$core yMin]) } {
    error "pdn: [$inst getName] is not at the foot of the core in R0 or MY, so its via rows are off"
  }
}

# Core grid, fed from the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Standard-cell rails and M5 straps in the band
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7

# M6 pairs on the bank's via rows, VDD below and VSS above each row, so
# that both land on the bank's 0.96 um pins
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch [expr { 2 * ($m6_width + $m6_spacing) }]
foreach row $rows {
  set offset [expr { $row / double($dbu) - $m6_width - $m6_spacing / 2 }]
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $offset -number_of_straps 1
}

# M6 pairs in the band, a quarter of the band from each edge
set band [expr { $core_height - $bank_height }]
foreach fraction {0.25 0.75} {
  set y [expr { $bank_height + $fraction * $band }]
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset [expr { $y - $m6_width - $m6_spacing / 2 }] -number_of_straps 1
}
set row_ys {}
foreach row $rows {
  lappend row_ys [format %.3f [expr { $row / double($dbu) }]]
}
puts "pdn: via rows of dir_bank at $row_ys um, 2 M6 pairs in the band"

# M7, M8 and M9 straps over the whole slice
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 28.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 50.4 -offset 10.0

# Connections
# V6 and V8 need a cut pitch above the via rule's, or the deck's spacing
# fails at sign-off.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks, joined to the via rows on their M5 pins
define_pdn_grid -name banks -voltage_domains CORE -macro -cells dir_bank -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M5 M6}
