# wide-word derivative: five fakeram_256x128 banks in place of ten 256x64
FLOW_SETTINGS = flow/cru_w.tcl
SIGNOFF_CONFIG = signoff/cru_w.toml
ECO_EDITS = eco/timing_edits_cru_w.tcl
GATE_TABLE = tb/gate_table_w.patch
GATE_PROBES = tb/cru_gate_probes.sv tb/cru_gate_probes_w.sv
PROJECT_CHECKS_MORE = compare-ports delay-pair compare-lef-pins
