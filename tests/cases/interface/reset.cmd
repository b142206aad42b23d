# rst_n for 3 periods during a readout, at two phases, and for 10
pose frame
readout read1
cycles 100
rst_n 3 0.3 early
figure ready_closed_early early.fall ready_fall>early.fall
figure valid_closed_early early.fall valid_fall>early.fall
figure ready_open_early early.rise ready_rise>early.rise
cycles 100

readout read2
cycles 100
rst_n 3 0.8 late
figure ready_closed_late late.fall ready_fall>late.fall
figure valid_closed_late late.fall valid_fall>late.fall
figure ready_open_late late.rise ready_rise>late.rise
cycles 100

readout read3
cycles 100
rst_n 10 0.5 long
figure ready_closed_long long.fall ready_fall>long.fall
figure valid_closed_long long.fall valid_fall>long.fall
figure ready_open_long long.rise ready_rise>long.rise
cycles 100
lengths beats
end
