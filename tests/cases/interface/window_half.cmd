# Tiles 0 and 1 fill both window halves of every slice behind a stalled readout
sink 0
pose frame
readout read
group tile0 0 full tlast
group tile1 1 full tlast

# a header for tile 9 where tile 2 is due, then an unknown type
group stray 9 0 tlast
header unknown 7
taken unknown
figure stray_to_unknown stray unknown

# tile 2's header, cut by a POSE that waits for a free half of slice 0
group tile2 2 0 open
pose cut
cycles 1000
mark resume
sink 1
taken cut
figure header_to_cut tile2 cut
figure resume_to_cut resume cut
figure credit_to_cut credit0<cut cut
readouts 1
lengths beats
end
