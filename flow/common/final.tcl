source $::env(RXB_LEVEL_FLOW)/settings.tcl
source [file dirname [info script]]/setup.tcl

read_db $build/[dict get $stages route].odb

# fill and decap in every free site
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

# extraction at the rules' single corner, for flat timing and the views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
