# writes the flat timing of the view check's port paths, from the routed netlist and the SPEF of one corner under a small
# top, after reading both SDC views back into the netlist
source [file join [file dirname [info script]] check_top.tcl]
set views $::env(VIEWS)
set work $::env(CHECK_DIR)

foreach lef $::env(LEF_FILES) {
  read_lef [need_file $lef]
}
foreach lib $::env(LIB_FILES) {
  read_liberty [need_file $lib]
}
set block_netlist [need_file [file join $views barbel_pae.v]]
read_verilog $block_netlist

# SDC views read into the netlist alone and written again without a change
foreach mode {func shift} {
  link_design barbel_pae
  set sdc [need_file [file join $views barbel_pae_$mode.sdc]]
  read_sdc $sdc
  write_sdc -digits 4 [file join $work reread_$mode.sdc]
  set texts {}
  foreach path [list $sdc [file join $work reread_$mode.sdc]] {
    set file [open $path]
    lappend texts [lsearch -all -inline -not -regexp [split [read $file] \n] {^#}]
    close $file
  }
  if {[lindex $texts 0] ne [lindex $texts 1]} {
    fail "the $mode SDC view changes when it is read back into the netlist"
  }
  puts "sdc $mode: [llength [lindex $texts 0]] lines read back unchanged"
}

# the block under the top, with its parasitics
set netlist [file join $work check_top.v]
set parasitics [file join $work check_top.spef]
write_check_top $netlist $parasitics $block_netlist $check_ports
read_verilog $netlist
link_design -hier check_top
read_spef -path u_block [need_file [file join $views barbel_pae_$::env(CHECK_CORNER).spef]]
read_spef $parasitics

# every net of the block that has a load carries parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "unparsed parasitic annotation report"
}
if {$partial > 0} {
  fail "$partial drivers are joined to only part of their loads by the SPEF"
}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {![string match u_block/* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fail "[llength $bare] nets of the block have loads and no parasitics, first [lindex $bare 0]"
}

# the top's clocks, and the block's divided clocks on its own pins as in the view
set figures [block_clock_figures [file join $views barbel_pae_func.sdc]]
constrain_check_top $figures
set file [open [file join $views barbel_pae_func.sdc]]
set generated [regexp -all -inline -line {^create_generated_clock -name (\S+) -source \[get_ports \{clk_core\}\] -divide_by (\d+) \[get_pins \{([^\}]+)\}\]$} [read $file]]
close $file
if {[llength $generated] != 8} {
  fail "expected the two divided clocks in the functional SDC view, found [expr {[llength $generated] / 4}]"
}
foreach {all name divisor pin} $generated {
  create_generated_clock -name $name -source [get_ports clk] -divide_by $divisor [get_pins u_block/$pin]
}
finish_clocks $figures

set slacks [time_check_ports $check_ports]
set file [open [file join $work flat_slacks.txt] w]
dict for {port checks} $slacks {
  dict for {check slack} $checks {
    puts $file "$port $check $slack"
  }
}
close $file
puts "flat slacks of [dict size $slacks] ports written"
