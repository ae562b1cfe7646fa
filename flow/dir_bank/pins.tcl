# dir_bank pins

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set top [ord::dbu_to_microns [$die yMax]]

# Order the ports west to east
# Every signal pin lies on the north edge, facing the band, bus by bus.
# Requests and grants go west of the clock, invalidations and reads to core
# east of it, and each scan chain's ends lie at the end of its own half.
set groups {
  {scan_in[0] scan_out[0]}
  {req_valid req_addr req_core req_opcode req_txn req_inject}
  {ack_valid ack_entry ack_count}
  {cpl_valid cpl_entry}
  {req_credit inv_credit gnt_credit fwd_credit}
  {gnt_valid gnt_addr gnt_core gnt_txn gnt_type}
  {event_ecc_single event_ecc_double event_ecc_index event_ready}
  {scan_en core_rst_n core_clk}
  {inv_valid inv_mask inv_addr inv_entry inv_owner}
  {fwd_valid fwd_addr fwd_core fwd_entry}
  {scan_in[1] scan_out[1]}
}

# Expand each bus into its bits, lowest first
proc port_bits {block name} {
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  if {$bits eq {}} {
    error "pins.tcl: the design has no port $name"
  }
  return $bits
}

set ordered {}
foreach group $groups {
  set bits {}
  foreach name $group {
    lappend bits {*}[port_bits $block $name]
  }
  lappend ordered $bits
}

# Check that every signal port has a place
set placed [concat {*}$ordered]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "pins.tcl: port [$bterm getName] is in no group"
  }
}

# The M5 straps end at the top rail, 0.25 um or less below the pins, so an
# M5 pin over a strap breaks the strap's end-of-line spacing (run B9: nine
# pins, 22 violations left by detailed routing). Only M5 tracks 0.1 um or
# more clear of both straps of a pitch take pins.
lassign $::env(BANK_M5_STRAPS) ::strap_width ::strap_spacing ::strap_pitch ::strap_offset
set ::strap_clearance 0.1
proc over_strap {x} {
  set w $::strap_width
  set c $::strap_clearance
  # Distance from the first strap's west edge, within one pitch; both
  # straps of a pitch cover [0, 2w + s) from there
  set phase [expr {fmod($x - ($::strap_offset - $w / 2.0), $::strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $::strap_pitch}]
  }
  return [expr {$phase < 2 * $w + $::strap_spacing + $c || $phase > $::strap_pitch - $c}]
}

# List the clear M5 tracks, 6 um in from each corner
set margin 6.0
set tracks {}
for {set track [expr {int(ceil(($margin - 0.012) / 0.048))}]} {0.012 + 0.048 * $track <= $width - $margin} {incr track} {
  set x [format %.3f [expr {0.012 + 0.048 * $track}]]
  if {![over_strap $x]} {
    lappend tracks $x
  }
}

# Spread the pins over those tracks in order, with a gap of four slots
# between groups, and shift them so that the clock lands mid-edge. Every
# pin is on M5, because the top's router finds no access point on a
# bank's M3 pins (DRT-0073, run S10).
set gap 4
set slots [expr {[llength $placed] + $gap * ([llength $ordered] - 1)}]
set spacing [expr {([llength $tracks] - 1) / ($slots - 1)}]
if {$spacing < 2} {
  error "pins.tcl: [llength $tracks] clear M5 tracks for $slots slots"
}
set slot 0
set clock_slot 0
foreach bits $ordered {
  foreach name $bits {
    if {$name eq "core_clk"} {
      set clock_slot $slot
    }
    incr slot
  }
  incr slot $gap
}
set middle 0
foreach x $tracks {
  if {$x < $width / 2} {
    incr middle
  }
}
set start [expr {$middle - $clock_slot * $spacing}]
set start [expr {max(0, min($start, [llength $tracks] - 1 - ($slots - 1) * $spacing))}]

# Place each pin on its track
set slot 0
foreach bits $ordered {
  foreach name $bits {
    set x [lindex $tracks [expr {$start + $slot * $spacing}]]
    place_pin -pin_name $name -layer M5 -location [list $x $top] -pin_size {0.024 0.192} -force_to_die_boundary
    incr slot
  }
  incr slot $gap
}
puts "pins.tcl: placed [llength $placed] pins on M5 on the north edge, $spacing clear tracks apart"
