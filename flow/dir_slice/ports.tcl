# Port buffers

# Buffer the ports here instead of in the stock step, and put the buffers of
# the mesh and LLC links in the hub's fence, where their registers are.
buffer_ports -buffer_cell BUFx4f_ASAP7_75t_R
set block [ord::get_db_block]
set group [$block findGroup hub]
set added 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^(mesh|llc)_} [$bterm getName]] || [$bterm getNet] eq "NULL" } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL" } {
      $group addInst $inst
      incr added
    }
  }
}
puts "ports: $added link buffers joined the hub's fence"
