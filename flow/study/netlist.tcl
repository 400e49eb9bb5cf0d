read_db $::env(STUDY_DB)
write_verilog $::env(STUDY_NETLIST)
