# mean clock arrival at the standard-cell registers, slow corner, written for
# the level above
proc register_clock_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [get_property $pin lib_pin_name] ne "CLK"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no register clock pin has an arrival"
  }
  return [expr {$sum / $count}]
}
