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

# Spread the pins over the edge, 6 um in from each corner, with a gap of
# four slots between groups. Neighbours alternate between M3 and M5.
set margin 6.0
set gap 4
set slots [expr {[llength $placed] + $gap * ([llength $ordered] - 1)}]
set step [expr {($width - 2 * $margin) / ($slots - 1)}]
set clock_x [expr {$width / 2}]

# Find the clock's slot, then shift every slot so that it lands mid-edge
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
set start [expr {$clock_x - $clock_slot * $step}]
set start [expr {max($margin, min($start, $width - $margin - ($slots - 1) * $step))}]

# The M5 straps end at the top rail, 0.25 um or less below the pins, so an
# M5 pin over a strap breaks the strap's end-of-line spacing (run B9: nine
# pins, 22 violations left by detailed routing). A pin whose M5 track lies
# within 0.1 um of either strap of a pitch goes on M3 instead, which keeps
# the order of the pins.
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

proc nearest_clear {x reach} {
  for {set shift 0.0} {$shift <= $reach} {set shift [expr {$shift + 0.048}]} {
    foreach candidate [list [expr {$x + $shift}] [expr {$x - $shift}]] {
      if {![over_strap $candidate]} {
        return $candidate
      }
    }
  }
  error "pins.tcl: no M5 track clear of the straps within $reach um of $x"
}

# Place each pin on a track of its layer
set moved 0
set slot 0
set index 0
foreach bits $ordered {
  foreach name $bits {
    set x [expr {$start + $slot * $step}]
    set m5_x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    if {$name eq "core_clk"} {
      # The clock stays on M5, on the nearest clear track within a quarter
      # of the pin step, which keeps the order
      set m5_x [nearest_clear $m5_x [expr {$step / 4.0}]]
    }
    if {($name eq "core_clk" || $index % 2) && ![over_strap $m5_x]} {
      set layer M5
      set x $m5_x
    } else {
      if {$index % 2} {
        incr moved
      }
      set layer M3
      set x [expr {0.009 + 0.036 * round(($x - 0.009) / 0.036)}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $top] -pin_size {0.024 0.192} -force_to_die_boundary
    incr slot
    incr index
  }
  incr slot $gap
}
puts "pins.tcl: placed [llength $placed] pins on the north edge, [format %.3f $step] um apart, $moved pins on M3 instead of M5 beside the straps"
