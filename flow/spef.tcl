# Parasitics of the routed block
read_db $::env(RSD_ODB)

# Set each cut layer's resistance per cut. The kit's rules files hold none,
# so without these values every via would extract as a short.
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules for the corner
define_process_corner -ext_model_index 0 extracted
extract_parasitics -ext_model_file $::env(RSD_RCX)
set raw $::env(RSD_SPEF).raw
write_spef $raw

# Make the divider a bar. The block is flat and its instance names keep
# their module path with a slash (g_lane\[1\]\.u_lane/net32143), which a
# reader would otherwise take as hierarchy.
set stream [open $raw]
set text [read $stream]
close $stream
set header [string range $text 0 [string first "*D_NET" $text]]
if {[string first "*C_UNIT 1 PF" $header] < 0 || [string first "*D_NET" $text] < 0} {
  error "spef: $raw has no routed net or another capacitance unit"
}
if {[regexp -line {^\*\d+ \S*[^\\\s]/} $header]} {
  set at [string first "*DIVIDER /" $text]
  set text [string replace $text $at [expr {$at + 9}] "*DIVIDER |"]
}
set stream [open $::env(RSD_SPEF) w]
puts -nonewline $stream $text
close $stream
file delete $raw
puts "spef: wrote $::env(RSD_SPEF) with [file tail $::env(RSD_RCX)]"
