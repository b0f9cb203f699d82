set tech_dir $::env(TECH_DIR)
set layout_dir $::env(LAYOUT_DIR)
set corner $::env(VIEWS_CORNER)
set clock_name $::env(VIEWS_CLOCK)
set out_path $::env(VIEWS_OUT)

proc read_list {path} {
  set words {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} {
      lappend words {*}$line
    }
  }
  close $file
  return $words
}

# ROUTED NETLIST AND WIRES
foreach lib [read_list $tech_dir/libs_$corner.txt] {
  read_liberty $lib
}
read_verilog $layout_dir/slb_final.v
link_design slb
read_spef $layout_dir/final.spef
read_sdc $::env(VIEWS_SDC)

# PORTS AGAINST ONE CLOCK
# Every port counts from time 0 of the clock at its port, as the timing model does.
# The constraints have no uncertainty and no drivers, so port slews are ideal, and
# paths to other clocks and through the block are left out.
set clock [get_clocks $clock_name]
set period [get_property $clock period]
set clock_ports {}
foreach any [all_clocks] {
  foreach source [get_property $any sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock [all_outputs]
set_false_path -from $data_inputs -to [all_outputs]
foreach other [all_clocks] {
  if {[get_name $other] ne $clock_name} {
    set_false_path -from $clock -to $other
    set_false_path -from $other -to $clock
  }
}

# Slack at a port is that of its worst path for this clock, infinite without one.
proc slack {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

set file [open $out_path w]
puts $file "# corner\t$corner\tclock\t$clock_name\tperiod\t$period"
puts $file "port\tkind\tvalue_ps"
set count 0
foreach port $data_inputs {
  set name [get_full_name $port]
  set setup [slack $port max]
  set hold [slack $port min]
  if {$setup ne ""} {
    puts $file [format "%s\tsetup\t%.3f" $name [expr {$period - $setup}]]
    incr count
  }
  if {$hold ne ""} {
    puts $file [format "%s\thold\t%.3f" $name [expr {-$hold}]]
    incr count
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set late [slack $port max]
  set early [slack $port min]
  if {$late ne ""} {
    puts $file [format "%s\tclock_to_output_max\t%.3f" $name [expr {$period - $late}]]
    incr count
  }
  if {$early ne ""} {
    puts $file [format "%s\tclock_to_output_min\t%.3f" $name $early]
    incr count
  }
}
close $file
puts "flat timing: $count figures of $clock_name at $corner in $out_path"
