# Every flop becomes a scan flop with its enable on scan_en. This runs before the power grid,
# because the swap fails on IHP once the grid is built.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_en [[$block findBTerm scan_en] getNet]
set kept_pins {CLK D RESET_B Q Q_N}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  set nets {}
  foreach pin $kept_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en
}
puts "scan replacement: [llength $flops] flops are now sg13g2_sdfrbp_1"
