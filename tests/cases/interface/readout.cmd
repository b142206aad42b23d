# A READOUT on an idle block
pose frame
readout read
readouts 1
figure first_beat read beat_first>read
figure read_start read read_start>read
lengths beats
end
