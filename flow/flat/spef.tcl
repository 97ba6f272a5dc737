# Parasitics of one level as SPEF, for flat timing
file delete -force $::env(SPEF_FILE)
read_db $::env(SPEF_ODB)

# Extraction of the routed wires; ASAP7 has one set of rules.
if {$::env(SPEF_SOURCE) eq "extract"} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF_FILE)
}

# Placement estimate, for a level that is not routed yet. It prices wires
# as the level's own placement reports do, and carries no clock tree.
if {$::env(SPEF_SOURCE) eq "estimate"} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(WIRE_LAYERS)]} {
    set_wire_rc -signal -layers $::env(WIRE_LAYERS)
  }
  estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
}

if {![file exists $::env(SPEF_FILE)]} {
  error "spef: no parasitics written from $::env(SPEF_ODB) ($::env(SPEF_SOURCE))"
}

# The netlist that matches the SPEF, where the level has no final one yet
if {[info exists ::env(SPEF_NETLIST)] && $::env(SPEF_NETLIST) ne ""} {
  write_verilog $::env(SPEF_NETLIST)
}
puts "spef: [file tail $::env(SPEF_FILE)] from [file tail $::env(SPEF_ODB)] ($::env(SPEF_SOURCE))"
