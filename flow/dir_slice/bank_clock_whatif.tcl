# What-if on the routed top: the banks' clock branch delayed by X ps
#
# Times the bank boundary of the routed top with its extracted parasitics
# and the banks' Liberty views, once with the clock branch to the eight
# banks as routed and then with X ps assigned to the wire after
# clock_bank_root, and prints the worst setup and hold into and out of the
# banks. One corner a session:
#   WI_CORNER=slow sta -no_init -no_splash -exit flow/dir_slice/bank_clock_whatif.tcl
#   WI_CORNER=fast sta -no_init -no_splash -exit flow/dir_slice/bank_clock_whatif.tcl
# from the repository's root, after make slice-final. Only paths into the
# banks and from the banks into registers are reported, not the ports.

set corner $::env(WI_CORNER)
set results build/dir_slice/results/asap7/dir_slice/base
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set code [dict get {slow SS fast FF} $corner]
foreach file [glob $lib/*RVT_${code}_nldm*] {
  read_liberty $file
}
read_liberty $lib/fakeram_256x128.lib
read_liberty build/bank_views/dir_bank_${corner}.lib
read_verilog $results/6_final.v
link_design dir_slice
read_spef $results/6_final.spef
read_sdc constraints/dir_slice/func.sdc
set_propagated_clock [all_clocks]

set bank_in {}
set bank_out {}
foreach pin [get_pins -of_objects [get_cells u_bank_*]] {
  if {[string match */core_clk [get_full_name $pin]]} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend bank_in $pin
  } else {
    lappend bank_out $pin
  }
}

# Worst slack of a report_checks selection; an empty report stops the run
proc worst_slack {args} {
  set file [file join [pwd] build bank_clock_whatif_$::env(WI_CORNER).txt]
  report_checks {*}$args -group_path_count 1 -format end > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[\d.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      return $slack
    }
  }
  error "bank_clock_whatif: no path for report_checks $args"
}

set registers [all_registers -data_pins]
set loads [get_pins {clock_bank_east_0/A clock_bank_west_0/A}]
foreach delay {0 100 150 200 250 300} {
  foreach load $loads {
    set_assigned_delay -net -from [get_pins clock_bank_root/Y] -to $load $delay
  }
  puts [format "%s X=%3d ps  into banks: setup %s hold %s  out of banks: setup %s hold %s (ps)" \
    $corner $delay \
    [worst_slack -to $bank_in -path_delay max] [worst_slack -to $bank_in -path_delay min] \
    [worst_slack -through $bank_out -to $registers -path_delay max] [worst_slack -through $bank_out -to $registers -path_delay min]]
}
