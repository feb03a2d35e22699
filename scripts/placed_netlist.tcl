# Run from the project's root: LEVEL=bira_engine NETLIST=x.v openroad -exit -no_splash scripts/placed_netlist.tcl
set level $::env(LEVEL)
set results build/flow/$level/results/ihp-sg13g2/$level/base
source scripts/read_libraries.tcl

# LIBRARIES
read_libraries [expr {$level eq "bira_top" ? "base" : ""}]

# PLACED LAYOUT
# The router's database is of a newer schema than this tool reads, so the
# netlist comes from the DEF that the timing repair writes as its last step.
read_def $results/3_place.def
write_verilog $::env(NETLIST)
