# NETLIST OF A PLACED LEVEL
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
