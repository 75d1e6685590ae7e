# Hand-off check: netlist and parasitics
set folder $::env(HANDOFF_OUT)

# Link the netlist
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $folder/rsd.v
link_design rsd
puts "CHECK netlist_cells [llength [get_cells *]]"
puts "CHECK netlist_ports [llength [get_ports *]]"

# Read each corner's parasitics
foreach corner $::env(HANDOFF_CORNERS) {
  puts "CHECK spef $corner"
  if {[catch {read_spef $folder/rsd_$corner.spef} message]} {
    puts "CHECK spef_error $corner [string map {\n { }} $message]"
    continue
  }
  report_parasitic_annotation
}
