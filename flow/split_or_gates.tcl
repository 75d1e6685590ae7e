# Slow OR gates split into NOR and NAND stages

# Split each or3 and or4 on the given paths that takes more than min_delay ns.
# The gates are listed first, since a gate may lie on several paths and the
# paths' points are gone once it is replaced.
proc split_or_gates {paths min_delay} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gates [dict create]
  foreach path $paths {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $previous ne ""} {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set delay [expr {$arrival - $previous}]
        if {[regexp {^sky130_fd_sc_hd__or([34])_[0-9]+$} $master -> width] && $delay > $min_delay} {
          dict set gates [get_full_name $cell] [list [sta::sta_to_db_inst $cell] $master $width $delay]
        }
      }
      set previous $arrival
    }
  }
  set index 0
  dict for {name info} $gates {
    lassign $info old master width delay
    set location [$old getLocation]
    set nets {}
    foreach term [concat [lrange {A B C D} 0 [expr {$width - 1}]] X] {
      lappend nets [[$old findITerm $term] getNet]
    }
    odb::dbInst_destroy $old
    set stem or_split_$index
    set low [odb::dbNet_create $block ${stem}_low]
    set high [odb::dbNet_create $block ${stem}_high]
    if {$width == 4} {
      set parts [list nor2_4 ${stem}_nor_low {A 0 B 1 Y low} nor2_4 ${stem}_nor_high {A 2 B 3 Y high} \
        nand2_4 ${stem}_nand {A low B high Y 4}]
    } else {
      set parts [list nor2_4 ${stem}_nor_low {A 0 B 1 Y low} inv_4 ${stem}_inv_high {A 2 Y high} \
        nand2_4 ${stem}_nand {A low B high Y 3}]
    }
    foreach {type part connections} $parts {
      set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$type] $part]
      foreach {term net} $connections {
        if {$net eq "low"} {
          set net $low
        } elseif {$net eq "high"} {
          set net $high
        } else {
          set net [lindex $nets $net]
        }
        [$inst findITerm $term] connect $net
      }
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
    puts "rsd repair: split $name ($master, [format %.3f $delay] ns) into NOR and NAND stages"
    incr index
  }
  return $index
}
