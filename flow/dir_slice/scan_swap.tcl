# Scan flops

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every plain flop by the scan flop of its drive and Vt
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master eq "NULL" } {
    error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if { [[$scan_inst findITerm CLK] getNet] eq "NULL" } {
    error "scan flop $name has no clock"
  }
  incr swapped
}

# Count what stays out of the chains
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && [$master getType] eq "CORE" && \
       ![string match SDFH* [$master getName]] } {
    dict incr left [$master getName]
  }
}
puts "scan: $swapped flops swapped to SDFH, left out: $left"
