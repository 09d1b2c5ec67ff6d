# -----------------------------------------------------------------------------
# pdn.tcl
# Top-level power grid, M1 to M9, joined to the slices' M6 pins
# -----------------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid and mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at pdngen's default pitch break the deck's spacing, and V8 cuts
# its wire rules, so both get their own pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slice grid
# The M7 straps cross every slice and drop onto its M6 pins.
# The north halo must end between two rails. At 1.0 um its edge lay 35 nm
# under the VSS rail at y 211.14 um, and pdngen dropped that rail's M5 vias
# over every slice (27.8 mV VSS drop, run t12). At 0.9 um the edge sits
# midway between the rails at 210.87 and 211.14 um.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells rob_slice \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 0.9}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
