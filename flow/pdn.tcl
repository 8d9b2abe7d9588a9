# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: followpin rails on M1 and M2 under an M8 and M9 mesh. M2 and M8 run in parallel,
# so the rails reach the mesh through via stacks onto narrow M7 straps under the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M7 straps under every M9 strap: at 10.8 um the stacks down to the rails limited the drop at full load
# to 3.9% (VDD) and 4.5% (VSS) with single-point feeds, against 3.1% at 5.4 um (run r1's database)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
# M8 and M9 at the deck's widest 2 um, a pair every 5.4 um: with the chip's bumps at the strap ends,
# 1.6 um straps every 10.8 um dropped 2.8% (run r1)
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}

# via cut pitches that keep V6 and V8 spacing legal, which the default arrays break
# Two columns of cuts in the M2-to-M7 stacks: with the strap's full seven, each stack put a 0.5 um
# pad across fourteen M3 and M5 tracks at every row under the M7 straps, and run a3's router ended on
# M3 shorts against them. Two columns leave a 0.1 um pad.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories: their supply pins are M4 bars across the whole macro. Short M5 straps over each macro
# cross them, and via stacks carry M5 up to the M8 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64 fakeram7_256x32}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
# Six rows of cuts keep the stack's M6 and M7 pads under M6's 640 nm limit on vertical width; a
# stack as tall as the M8 strap broke M6.W.2 and V7.M7.EN.1 (run r1).
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
