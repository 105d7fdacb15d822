# Final views of twb

set corners {slow fast}
source flow/setup.tcl
read_db $build_dir/eco3_func.odb
set block [ord::get_db_block]

# Write the layout and netlists
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
puts "saved $build_dir/final.odb, final.def, final.v and final_pg.v"
