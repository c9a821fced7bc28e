# straps on M5 to M7 are centred on tracks of index 1 mod 4, counted from the
# die origin, which is 0.080 um plus a whole number of 0.256 um windows. All
# offsets below are strap centres from the core origin at 2.16 um.

# rails
set rail_width 0.018
set rail_pitch 0.54

# M5 straps and the narrow M7 straps above them
set m5_width 0.12
set strap_pitch 4.352
set strap_offset 0.224

# narrow straps, one wire wide on a free M6 or M7 track
set narrow_width 0.032
set window 0.256

# M8 and M9 meshes; three narrow M6 straps lie under each M8 strap
# the offset keeps the top and bottom M8 straps about 0.2 um inside the core,
# where the M7 straps end.
set mesh_width 1.6
set m8_pitch 10.752
set m8_offset 0.992
set m9_pitch 21.504
set m9_offset 2.0

# via arrays
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
