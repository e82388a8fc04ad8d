# Floorplan additions

source $::env(FLOORPLAN_VALUES)

# Block the keep-out
source [file join [file dirname [info script]] keepout.tcl]
