# Verilog netlist of a layout database, for the equivalence check and the
# scan shift simulation: DATABASE=level.odb NETLIST=level.v
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
