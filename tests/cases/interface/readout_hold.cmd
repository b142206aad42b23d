# A READOUT stalled at the sink, then two READOUTs and a POSE
sink 0
pose frame
readout read1
readout read2
readout read3
pose behind
cycles 2000
sink 1
readouts 3
taken behind
figure read1_to_read2 read1 read2
figure read2_to_read3 read2 read3
figure end1_to_start beat_last#1 read_start>beat_last#1
figure end2_to_start beat_last#2 read_start>beat_last#2
figure end2_to_ready beat_last#2 ready_rise>beat_last#2
figure end2_to_behind beat_last#2 behind
lengths beats
end
