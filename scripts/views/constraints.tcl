# writes the SDC of one mode for the final layout, as the timer holds it after reading the project's constraints
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set mode $::env(MODE)

# The port budgets count from the register nearest the mean clock arrival, which the project's SDC finds
# on the built tree, so the wires are extracted first.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set sdc [file join $::env(VIEWS) barbel_pae_$mode.sdc]
write_sdc -digits 4 $sdc.new

# nothing left that needs a file or a procedure of the project
set file [open $sdc.new]
set text [read $file]
close $file
foreach pattern {{^\s*source\s} {^\s*proc\s} {(^|\s)\$\w} {\{\*\}} {\[expr} {mean_arrival} {/opt/}} {
  if {[regexp -line -- $pattern $text line]} {
    error "the written $mode constraints still hold '$line'"
  }
}
file rename -force $sdc.new $sdc
puts "$mode constraints: [llength [regexp -all -inline -line {^[a-z_]+} $text]] commands"
