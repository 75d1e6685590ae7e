# ECO patch on the base's synthesized netlist

# Apply the patch and remove the gates it leaves without a load
read_db $::env(RSD_ECO_BASE)
source $::env(RSD_ECO_DIR)/eco_edits.tcl
source $::env(RSD_ECO_PATCH)
set removed [eco_sweep]
puts "eco netlist: applied $::env(RSD_ECO_PATCH), removed $removed cells without a load"

# Write the netlist, and fail on a dangling input
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      puts "eco netlist: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open
    }
  }
}
if {$open} {
  error "eco netlist: $open inputs not connected"
}
write_verilog $::env(RSD_NETLIST)
write_db [file rootname $::env(RSD_NETLIST)].odb
puts "eco netlist: wrote $::env(RSD_NETLIST), [llength [$block getInsts]] cells"
