# Taps and power grid of ipw_port
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/2_floorplan.odb

# Taps
# Rows are cut 2 um around the RAMs; taps every 25 um keep each cell well
# inside the kit's 30 um.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(RAM_HALO) \
  -halo_width_y $::env(RAM_HALO)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 along the rows, straps on M5 (vertical) and M6
# (horizontal). The M6 straps run to the die edge and are the partition's
# supply pins, where the top's M7 grid lands on them. The 4.32 um pitch (16
# rows) is denser than the kit's usual 5.4 um, as the partition has only 1%
# of static drop; that drop has not been measured yet.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# RAM grid
# The register files have horizontal M4 supply pins across their whole
# width. Denser M5 straps over each one join those pins to M6.
define_pdn_grid -name staging_rams -macro -cells fakeregfile_64x64 -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid staging_rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 1.0
add_pdn_connect -grid staging_rams -layers {M4 M5}
add_pdn_connect -grid staging_rams -layers {M5 M6}

pdngen

save_stage 3_pdn
