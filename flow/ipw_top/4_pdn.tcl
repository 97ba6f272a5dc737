# Supply grid of ipw_top: rails on M1 and M2, straps on M5, M6 and M7
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/3_macro_place.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias from M6 to M7 are spread out, because the default cut array breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# partitions bring their supply on M6 straps
# The core grid keeps 1 um off each partition's east edge: its M6 straps
# ended 96 nm from the partition's pins there, and the router's wires to
# the pins beside each strap end broke M6 end-of-line and spacing rules
# (161 markers in run R12).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ipw_port -halo {0 0 1 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs bring their supply on M4
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_256x32} \
  -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
save_stage 4_pdn
