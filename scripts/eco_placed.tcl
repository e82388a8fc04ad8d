# The ECO's netlist edits on the placed base, for the ECO level's early
# check in continuous integration (flow/eco_lock_hold.tcl). The placed
# database has no clock tree, so a new flip-flop joins its neighbour's clock
# net whatever its fanout.

set results build/flow/results/ihp-sg13g2/dbs/base
set out build/eco/ci
file mkdir $out
read_db $results/3_place.odb
source flow/eco_lock_hold.tcl
set ::eco::tree_built 0
eco::apply
write_db $out/3_place.odb
