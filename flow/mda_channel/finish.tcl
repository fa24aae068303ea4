# mda_channel final database, DEF and netlist
source flow/mda_channel/setup.tcl
read_db $build/eco/$design.odb
set final $build/final
file mkdir $final

# The router's checker and the antenna rules once more on what is handed over
detailed_route -check_only -output_drc $final/drc.rpt
check_antennas -report_file $final/antenna.rpt

save_stage $final $design
write_verilog $final/$design.v
write_verilog -include_pwr_gnd $final/${design}_power.v
