# writes the small top of the view check and the SPEF of its joints, for the flat and the model session

# timed ports: interface, clock of the register at the top, direction, port
set check_ports {
  adc   core    input  adc_valid
  adc   core    input  adc_data[0]
  adc   core    input  adc_data[63]
  reset core    input  rst_n
  dac   core    output dac_valid
  dac   core    output dac_data[0]
  dac   core    output dac_data[79]
  axi   half    input  s_axi_awvalid
  axi   half    input  s_axi_wdata[31]
  axi   half    input  s_axi_araddr[2]
  axi   half    output s_axi_awready
  axi   half    output s_axi_rdata[0]
  axi   half    output s_axi_rvalid
  event quarter output evt_valid
  event quarter output evt_data[0]
  event quarter output evt_data[31]
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty file $path"
  }
  return $path
}

proc check_net {port} {
  return "p_[string map {[ _ ] {}} $port]"
}

# The top joins every port of the block, because the block's SPEF joins the hierarchy only where each port
# net goes on at the top. Ports outside the check get wires without constraints.
proc write_check_top {netlist parasitics block_netlist ports} {
  set flop sg13g2_dfrbp_1
  set clock_nets {core clk half top_half quarter top_quarter}
  set timed {}
  foreach {group clock direction port} $ports {
    dict set timed $port [check_net $port]
  }

  # block ports from the declarations of its netlist
  set file [open $block_netlist]
  set header {}
  while {[gets $file line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    append header $line\n
  }
  close $file
  set pins {}
  set wires {}
  set found {}
  foreach {all direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:0\]\s+)?(\w+)\s*;} $header] {
    if {$name eq "clk_core"} {
      lappend pins ".clk_core(clk)"
    } elseif {$name in {scan_mode scan_en}} {
      lappend pins ".$name\($name\)"
    } elseif {$range eq ""} {
      set net [expr {[dict exists $timed $name] ? [dict get $timed $name] : "free_$name"}]
      if {$net eq "free_$name"} {
        lappend wires "  wire $net;"
      }
      lappend pins ".$name\($net\)"
    } else {
      set width [expr {[lindex [split [string trim $range {[] }] :] 0] + 1}]
      set bits {}
      for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        set bit_name "$name\[$bit\]"
        lappend bits [expr {[dict exists $timed $bit_name] ? [dict get $timed $bit_name] : "free_$bit_name"}]
      }
      lappend wires "  wire \[[expr {$width - 1}]:0\] free_$name;"
      lappend pins ".$name\({[join $bits {, }]}\)"
    }
    lappend found $name
  }
  foreach {group clock direction port} $ports {
    if {[regsub {\[\d+\]$} $port {}] ni $found} {
      fail "port $port is not declared in $block_netlist"
    }
  }

  # registers of the top, and the joints at the block's pins for the parasitics
  set outputs {}
  set registers {}
  set joints {}
  foreach {group clock direction port} $ports {
    set net [check_net $port]
    set clock_net [dict get $clock_nets $clock]
    lappend wires "  wire $net;"
    if {$direction eq "input"} {
      lappend registers "  $flop launch_$net (.CLK($clock_net), .D(data_in), .RESET_B(hold_n), .Q($net));"
      lappend joints $net launch_$net:Q O u_block:$port I
    } else {
      lappend outputs data_out_$net
      lappend registers "  $flop capture_$net (.CLK($clock_net), .D($net), .RESET_B(hold_n), .Q(data_out_$net));"
      lappend joints $net u_block:$port O capture_$net:D I
    }
  }
  set core_loads [lmap {group clock direction port} $ports {
    if {$clock ne "core"} continue
    expr {$direction eq "input" ? "launch_[check_net $port]:CLK" : "capture_[check_net $port]:CLK"}
  }]
  lappend core_loads half_divider:CLK u_block:clk_core

  set file [open $netlist w]
  puts $file "module check_top (clk, hold_n, data_in, scan_mode, scan_en, [join $outputs {, }]);"
  puts $file "  input clk, hold_n, data_in, scan_mode, scan_en;"
  puts $file "  output [join $outputs {, }];"
  puts $file "  wire top_half, top_half_n, top_quarter, top_quarter_n;"
  puts $file [join $wires \n]
  puts $file "  $flop half_divider (.CLK(clk), .D(top_half_n), .RESET_B(hold_n), .Q(top_half), .Q_N(top_half_n));"
  puts $file "  $flop quarter_divider (.CLK(top_half), .D(top_quarter_n), .RESET_B(hold_n), .Q(top_quarter), .Q_N(top_quarter_n));"
  puts $file [join $registers \n]
  puts $file "  barbel_pae u_block ([join $pins {, }]);"
  puts $file "endmodule"
  close $file

  # Each top net is a joint of a milliohm and no capacitance, so the block's port nets reach the top's pins.
  set file [open $parasitics w]
  puts $file "*SPEF \"ieee 1481-1999\"\n*DESIGN \"check_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $file "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $file "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach {net driver driver_direction load load_direction} $joints {
    puts $file "*D_NET $net 0\n*CONN\n*I $driver $driver_direction\n*I $load $load_direction"
    puts $file "*RES\n1 $driver $load 0.001\n*END\n"
  }
  puts $file "*D_NET clk 0\n*CONN\n*P clk I"
  foreach load $core_loads {
    puts $file "*I $load I"
  }
  puts $file "*RES"
  set index 0
  foreach load $core_loads {
    puts $file "[incr index] clk $load 0.001"
  }
  puts $file "*END"
  close $file
}

# period, uncertainty and derates of the block's functional SDC view, for the top's own clocks
proc block_clock_figures {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set figures {}
  foreach {key pattern} {
    period {^create_clock -name clk_core -period ([0-9.]+) }
    setup {^set_clock_uncertainty -setup ([0-9.]+) clk_core$}
    hold {^set_clock_uncertainty -hold ([0-9.]+) clk_core$}
    early {^set_timing_derate -early ([0-9.]+)$}
    late {^set_timing_derate -late ([0-9.]+)$}
  } {
    if {![regexp -line $pattern $text -> value]} {
      fail "no $key figure in $sdc"
    }
    dict set figures $key $value
  }
  return $figures
}

proc constrain_check_top {figures} {
  create_clock -name clk -period [dict get $figures period] [get_ports clk]
  create_generated_clock -name top_half -source [get_ports clk] -divide_by 2 [get_pins half_divider/Q]
  create_generated_clock -name top_quarter -source [get_pins half_divider/Q] -divide_by 2 [get_pins quarter_divider/Q]
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  set_timing_derate -early [dict get $figures early]
  set_timing_derate -late [dict get $figures late]
}

proc finish_clocks {figures} {
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup [dict get $figures setup] [all_clocks]
  set_clock_uncertainty -hold [dict get $figures hold] [all_clocks]
}

# worst slack of each timed port, setup and hold, or "missing" where no path passes the port
proc time_check_ports {ports} {
  set slacks {}
  foreach {group clock direction port} $ports {
    set net [check_net $port]
    foreach {check side} {setup max hold min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from [get_pins launch_$net/CLK] -through [get_nets $net] -path_delay $side]
      } else {
        set ends [find_timing_paths -through [get_nets $net] -to [get_pins capture_$net/D] -path_delay $side]
      }
      set values [lmap end $ends {get_property $end slack}]
      dict set slacks $port $check [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "missing"}]
    }
  }
  return $slacks
}
