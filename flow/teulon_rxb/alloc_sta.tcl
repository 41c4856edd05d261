# Writes the allocator's worst register path and its worst path from the answer register to last_win.
set out $::env(RXB_ALLOC_OUT)

foreach lib [glob $::env(RXB_ALLOC_LIBS)/*_SS_*.lib] {
  read_liberty $lib
}
read_verilog $out/rxb_alloc.v
link_design rxb_alloc

# ideal clock, no wires, so only the logic is timed
create_clock -name clk -period 1000 [get_ports clk]

report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -fields {net} -digits 1 > $out/worst.txt
set answer [get_pins -of_objects [get_cells ans_granted*] -filter "direction == output"]
set last_win [get_pins -of_objects [get_cells last_win*] -filter "direction == input"]
report_checks -from $answer -to $last_win -path_delay max -fields {net} -digits 1 > $out/answer.txt
