# ------------------------------------------------------------------
# export_layout.tcl
# Writes a flow database as DEF and Verilog
# ------------------------------------------------------------------

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_NETLIST)
