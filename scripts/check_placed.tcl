# Placed bank check

set failures 0

proc fail {what} {
  global failures
  puts "check_placed: FAIL $what"
  incr failures
}

proc judge {good what} {
  if {$good} {
    puts "check_placed: ok   $what"
  } else {
    fail $what
  }
}

# Check the inputs
foreach name {CHECK_ODB CHECK_SDC CORNERS PLATFORM_DIR SCRIPTS_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "check_placed: the flow's setting $name is missing"
  }
}
# Take one mode a session, since OpenSTA cannot unset a mode's constraints
if {[llength $::env(CHECK_SDC)] != 1} {
  error "check_placed: CHECK_SDC names [llength $::env(CHECK_SDC)] files, not one"
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_SDC)] {
  if {![file exists $file]} {
    error "check_placed: no file $file"
  }
}

# Read the database with the flow's corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
puts "check_placed: $::env(CHECK_ODB)"

# Read the mode's constraints
set sdc $::env(CHECK_SDC)
set mode [file rootname [file tail $sdc]]
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$status} {
  fail "$mode: read_sdc stopped: $message"
} else {
  # Check for names that match nothing
  set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no valid|ignored).*$} $text]
  judge [expr {$unmatched eq {}}] "$mode: every name in $sdc matches [lrange $unmatched 0 4]"

  estimate_parasitics -placement

  # OpenSTA passes no clock edge through an ICG whose test enable is held
  # at 1, as scan shift holds scan_en, and the registers behind the gate
  # would read as unclocked. Sign-off times them, so for this count each
  # such gate's test enable is set to 0, which leaves its clock running.
  set held 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [get_pins "[$inst getName]/SE"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_case_analysis 0 $pin
      incr held
    }
  }
  # Check for unconstrained endpoints
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  set count 0
  regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $text -> count
  judge [expr {$count == 0}] "$mode: $count unconstrained endpoints ($held clock gates held open by scan_en read as running)"
  set other [lsearch -all -inline -not [regexp -all -inline -line {^Warning: .*$} $text] {*unconstrained endpoint*}]
  judge [expr {$other eq {}}] "$mode: check_setup finds no missing clock, loop or clash [lrange $other 0 2]"
}

# Check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] > 0}] "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  judge [expr {$status in {FIRM LOCKED COVER}}] "$name placed and fixed ($status)"
  judge [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "$name inside the core"
  judge [expr {$x % $grid == 0 && $y % $grid == 0}] "$name on the manufacturing grid"
  judge [expr {[$inst getOrient] in {R0 MY}}] "$name orientation [$inst getOrient] (R0 or MY)"
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Check the cells' supply pins
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge [expr {$loose eq {}}] "[llength $loose] supply pins of cells and macros on no supply net [lrange $loose 0 4]"

# Trace the grid. Cells join the rails only once they are legalized, so
# before that the grid is traced alone.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set off_row 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [lindex [$inst getLocation] 1] % $row_height != 0} {
    incr off_row
  }
}
set trace_args {}
if {$off_row > 0} {
  set trace_args -floorplanning
  puts "check_placed: $off_row cells are not legalized yet, so only the grid is traced"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  judge [expr {[llength [$net getBTerms]] > 0 && [llength [[lindex [$net getBTerms] 0] getBPins]] > 0}] "$net_name has block pins"
  set status [catch {check_power_grid -net $net_name {*}$trace_args -error_file $::env(REPORTS_DIR)/check_placed_$net_name.rpt} message]
  judge [expr {$status == 0 && $message == 1}] "$net_name: check_power_grid finds the grid and its pins connected"
}

if {$failures} {
  puts "check_placed: $failures checks failed"
  exit 1
}
puts "check_placed: every check passed"
