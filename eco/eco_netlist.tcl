# Netlist of the ECO database for simulation

# Leave out taps, fill, decap and diodes, which have no function
read_db $::env(RSD_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(tapvpwrvgnd|fill|decap|diode)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RSD_NETLIST)
puts "eco netlist: wrote $::env(RSD_NETLIST)"
