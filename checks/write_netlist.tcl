read_db $::env(CHECK_DATABASE)
write_verilog $::env(CHECK_NETLIST).new
file rename -force $::env(CHECK_NETLIST).new $::env(CHECK_NETLIST)
