source [file dirname [info script]]/routed_setup.tcl

load_routed $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)
write_port_slacks $::env(HANDOFF_SLACKS)
