read_db $::env(ODB)
set block [ord::get_db_block]

# physical-only cells drive nothing, so they have no function: fill, decap, tap and antenna diodes. Ties and
# clock gates drive their outputs and stay, as do blocks and macros.
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set physical {}
foreach name [lsort [dict keys $used]] {
  set outputs 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} {
      incr outputs
    }
  }
  if {!$outputs} {
    lappend physical $name
    puts "physical-only: $name, [dict get $used $name] instances"
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
