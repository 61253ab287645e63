# every cell is kept, so that the netlist matches the database instance for instance
read_db $::env(DATABASE)
write_verilog -remove_cells {} $::env(NETLIST)
