# writes the LEF abstract and the netlists, without and with supply pins, of the final layout
read_db $::env(ODB_FILE)
set views $::env(VIEWS)
set lef [file join $views barbel_pae.lef]

# netlists
write_verilog [file join $views barbel_pae.v]
write_verilog -include_pwr_gnd [file join $views barbel_pae_pg.v]

# abstract, every layer in use blocked over the die
write_abstract_lef -bloat_occupied_layers $lef.full

# obstructions only on the signal layers
# The blockage over the die also covers TopMetal1, where the straps are the supply pins that the chip grid
# joins from TopMetal2, so the obstructions are kept to Metal1 to Metal5.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set input [open $lef.full]
set output [open $lef.new w]
set in_obstruction 0
set keep 1
set kept {}
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in $signal_layers}]
    if {$keep} {
      lappend kept $layer
    }
  } elseif {$in_obstruction && ![regexp {^\s*(RECT|POLYGON)\s} $line]} {
    error "unexpected line in the obstructions of the abstract: $line"
  }
  if {$keep} {
    puts $output $line
  }
}
close $input
close $output
if {[lsort $kept] ne $signal_layers} {
  error "the abstract blocks [lsort $kept], not $signal_layers"
}
file rename -force $lef.new $lef
file delete $lef.full
puts "obstructions on $kept"
