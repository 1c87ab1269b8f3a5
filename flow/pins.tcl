set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set halo $::env(SRAM_HALO)

# the end columns, clear of the srams, and the middle pair of sram rows
set west 1e9
set east 0
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin] / double($dbu))}]
    set east [expr {max($east, [$box xMax] / double($dbu))}]
    dict set rows [$box yMin] [$box yMax]
  }
}
set row_starts [lsort -integer [dict keys $rows]]
set middle_bottom [expr {[lindex $row_starts 1] / double($dbu)}]
set middle_top [expr {[dict get $rows [lindex $row_starts 2]] / double($dbu)}]
set west_end [expr {$west - $halo}]
set east_start [expr {$east + $halo}]
set middle [expr {$die_w / 2.0}]

proc port_names {pattern} {
  lmap port [get_ports $pattern] {get_full_name $port}
}

# samples west and east, the adc beside the front end between the logic bands
set_io_pin_constraint -pin_names [port_names {adc_*}] \
  -region left:[format %.2f $middle_bottom]-[format %.2f $middle_top]
set_io_pin_constraint -pin_names [port_names {dac_*}] -region right:*

# axi4-lite and events north, over the west column
set_io_pin_constraint -pin_names [concat [port_names {s_axi_*}] [port_names {evt_*}]] \
  -region top:20-[format %.2f $west_end]

# clock at mid-south, reset and test ports south in the end columns
set_io_pin_constraint -pin_names clk_core \
  -region bottom:[format %.2f [expr {$middle - 10}]]-[format %.2f [expr {$middle + 10}]]
set_io_pin_constraint -pin_names [concat rst_n scan_clk scan_mode scan_en [port_names {scan_in*}]] \
  -region bottom:20-[format %.2f $west_end]
set_io_pin_constraint -pin_names [port_names {scan_out*}] \
  -region bottom:[format %.2f $east_start]-[format %.2f [expr {$die_w - 20}]]

# every pin at its place in release 1.0, so that the top takes each release as a drop-in
# The regions above leave the placer free along an edge, and in run r21 the dac pins came out up to 223 um from
# their 1.0 places. The fixed places keep the regions' sides and order.
source [file join [file dirname [info script]] pin_places.tcl]
