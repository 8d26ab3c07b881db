# Verilog netlist of a placed or routed level, from its DEF
# Settings come from the environment: NETLIST_LEFS, NETLIST_DEF and NETLIST_OUT.

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
