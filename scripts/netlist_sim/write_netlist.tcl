# Verilog netlist of a stage database, for the netlist simulations
read_db $::env(NETLIST_SIM_DATABASE)
write_verilog $::env(NETLIST_SIM_NETLIST)
