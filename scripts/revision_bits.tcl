# the value that the revision tie pairs of a layout give, against the one that REVISION_VALUE expects
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set value 0
set faults {}
for {set bit 0} {$bit < 32} {incr bit} {
  set driving {}
  foreach {half pin level} {high L_HI 1 low L_LO 0} {
    # names read from a def keep the escapes of their brackets
    set inst [$block findInst "u_register_file.u_revision.tie_pair\\\[$bit\\\].u_$half"]
    if {$inst eq "NULL"} {
      set inst [$block findInst "u_register_file.u_revision.tie_pair\[$bit\].u_$half"]
    }
    if {$inst eq "NULL"} {
      lappend faults "bit $bit: no u_$half"
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend driving $level
    }
  }
  if {[llength $driving] != 1} {
    lappend faults "bit $bit: [llength $driving] cells of the pair drive loads"
    continue
  }
  set value [expr {$value | ([lindex $driving 0] << $bit)}]
}

set want [expr {$::env(REVISION_VALUE)}]
puts "revision bits: the tie pairs give [format 0x%08X $value], [format 0x%08X $want] expected"
if {[llength $faults] || $value != $want} {
  puts "revision bits: FAIL [lrange $faults 0 7]"
  exit 1
}
puts "revision bits: PASS"
