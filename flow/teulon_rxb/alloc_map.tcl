# Writes the allocator alone mapped at the slow corner, with its cell count, for alloc_sta.tcl.
yosys -import

set out $::env(RXB_ALLOC_OUT)
set lib_dir $::env(RXB_ALLOC_LIBS)

read_slang $::env(RXB_ROOT)/rtl/rxb_pkg.sv $::env(RXB_ROOT)/rtl/rxb_alloc.sv --top rxb_alloc
synth -flatten -top rxb_alloc
yosys rename -wire -suffix _reg t:*DFF*

# libraries and dont-use list of the top's synthesis, LVT first
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs -liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs -liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
}
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*}

dfflibmap {*}$libs {*}$dont_use

# ORFS's speed script with its driver and load, as the top's abc step has them
set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 1000 -constr $constr {*}$libs {*}$dont_use
opt_clean -purge

tee -o $out/stat.txt stat {*}$libs
write_verilog -noattr $out/rxb_alloc.v
