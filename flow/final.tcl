# Final views of twb

set corners {slow fast}
source flow/setup.tcl
read_db $build_dir/eco.odb
set block [ord::get_db_block]

# Write the layout and netlist first, since extraction drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# Extract the parasitics with the kit's rules
set ::clock_tree_built 1
read_sdc constraints/twb_func.sdc
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
write_sdc $build_dir/final.sdc
puts "saved $build_dir/final.odb, final.def, final.v, final.spef and final.sdc"
