# serin_ppk power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and M5 and M6 straps in the top's cell areas
# M8 and M9 carry the block's supply pins.
define_pdn_grid -name block -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Drop M7 straps over the whole block
# M6 and M8 both run east-west, so sparse M7 straps join them, and the lanes' M6 pins too.
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0

# Lay the M8 and M9 mesh
# The block's M9 straps are its supply pins. At a 20 um pitch the M8 straps carried up to 3.2 mA
# each from the M9 crossings to the lanes' centre columns, and the drop reached 1.60% on VDD at
# lane 1 against the block's 1.5% (top-final-2, ir). At 10 um the M8 runs between feeds halve;
# no signal routes above M7, so the denser mesh takes no routing tracks.
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 2.0

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}

# Space the V6 cuts
# pdngen's default V6 array stands 34 nm apart, and the deck wants 45.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid block -layers {M7 M8}

# Space the V8 cuts
# pdngen's default V8 array breaks the deck's spacing.
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# Join each lane's M6 straps to the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells ppk_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# Strap the banks' M4 supply pins with M5
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M5}
