# sram rows, south to north, each listed west to east
set store u_partial_sum_store.bank
set code u_code_memory.memory
set sram_rows [list \
  MX [list $code\[1\] $store\[2\].half\[1\] $store\[3\].half\[1\]] \
  R0 [list $code\[0\] $store\[2\].half\[0\] $store\[3\].half\[0\]] \
  MX [list $store\[0\].half\[0\] $store\[1\].half\[0\] $code\[3\]] \
  R0 [list $store\[0\].half\[1\] $store\[1\].half\[1\] $code\[2\]]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h [expr {[$site getHeight] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set channel $::env(MACRO_CHANNEL)

# find each macro by its instance name
proc find_sram {block name} {
  set inst [$block findInst $name.u_sram.u_macro]
  if {$inst eq "NULL"} {
    error "no sram instance $name.u_sram.u_macro"
  }
  return $inst
}

set first [find_sram $block [lindex $sram_rows 1 0]]
set sram_w [expr {[[$first getMaster] getWidth] / double($dbu)}]
set sram_h [expr {[[$first getMaster] getHeight] / double($dbu)}]

# columns: equal end columns, channels between the macros
set end_column [expr {($core_x1 - $core_x0 - 3 * $sram_w - 2 * $channel) / 2.0}]
set columns {}
for {set i 0} {$i < 3} {incr i} {
  set x [expr {$core_x0 + $end_column + $i * ($sram_w + $channel)}]
  lappend columns [expr {$core_x0 + round(($x - $core_x0) / $site_w) * $site_w}]
}

# rows: edge rows one halo in from the core edge, the middle pair back to back
# The back-to-back pair keeps at least 2 um between its macros: at the 1.44 um of one row pitch the wells of the
# two macros broke the 1.8 um minimum P-well width between N-wells of different nets (NW.b1) along their whole length.
set stack_gap 2.0
set stack_h [expr {ceil(($sram_h + $stack_gap) / $row_h) * $row_h}]
set south_y [expr {$core_y0 + ceil($halo_y / $row_h) * $row_h}]
set north_y [expr {$core_y0 + floor(($core_y1 - $halo_y - $sram_h - $core_y0) / $row_h) * $row_h}]
set band [expr {($north_y - $south_y - $sram_h - $stack_h - $sram_h) / 2.0}]
set middle_y [expr {$core_y0 + round(($south_y + $sram_h + $band - $core_y0) / $row_h) * $row_h}]
set row_ys [list $south_y $middle_y [expr {$middle_y + $stack_h}] $north_y]
puts "sram columns $columns, rows $row_ys, logic bands [format %.1f $band] um"

foreach {orientation names} $sram_rows row_y $row_ys {
  foreach name $names x $columns {
    set inst [find_sram $block $name]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
  }
}

# halos as hard placement blockages, clipped to the core
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}]
  set y0 [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu))}]
  set x1 [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}]
  set y1 [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
