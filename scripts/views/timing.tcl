# writes the Liberty timing model and the SPEF of the final layout at one corner, with only that corner's Liberty loaded
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set corner $::env(CORNER)
set views $::env(VIEWS)

# functional constraints without a driving cell on the clock ports
# The top drives clk_core from its own tree, so the model must not count a driver of its own into its arcs.
# The lines are taken from the functional SDC view, which names each port on a line of its own.
set file [open $::env(FUNC_VIEW_SDC)]
set lines [split [read $file] \n]
close $file
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    lappend clock_ports $port
  }
}
if {![llength $clock_ports]} {
  error "no clock port in $::env(FUNC_VIEW_SDC)"
}
set kept {}
set removed 0
foreach line $lines {
  if {[string match set_driving_cell* $line]} {
    if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
      error "unparsed driving cell line: $line"
    }
    if {$port in $clock_ports} {
      incr removed
      continue
    }
  }
  lappend kept $line
}
set model_sdc [file join $::env(VIEWS_LOG) model_func_$corner.sdc]
set file [open $model_sdc w]
puts $file [join $kept \n]
close $file
puts "model constraints: driving cell taken off $removed of the clock ports $clock_ports"
read_sdc $model_sdc

# extracted wires, handed to the timer
# The rules hold one process model, so the SPEF of every corner carries the same resistance and capacitance.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
with_output_to_variable clock_net {report_net -digits 4 [get_nets -of_objects [get_ports [lindex $clock_ports 0]]]}
if {![regexp {Wire capacitance: *([0-9.e+-]+)} $clock_net -> wire_cap] || $wire_cap <= 0} {
  error "the clock pin net has no extracted wire capacitance"
}
write_spef [file join $views barbel_pae_$corner.spef]

write_timing_model -library_name barbel_pae_$corner -cell_name barbel_pae [file join $views barbel_pae_$corner.lib]
report_worst_slack -max
report_worst_slack -min
