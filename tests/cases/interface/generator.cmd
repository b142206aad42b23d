# Three WINDOW GROUP headers with tlast, then a POSE
pose frame
group first 0 0 tlast
group second 1 0 tlast
group third 2 0 tlast
pose after
taken after
figure first_to_second first second
figure second_to_third second third
figure third_to_pose third after
figure contexts_first first contexts#1
figure contexts_second second contexts#2
figure contexts_third third contexts#3
figure contexts_to_pose contexts#3 after
cycles 300

# A READOUT behind the generator, and the beat behind it
pose frame2
group group2 0 0 tlast
readout read
pose behind
taken behind
figure group_to_read group2 read
figure read_to_behind read behind
figure contexts_to_read_start contexts>group2 read_start>group2
figure contexts_to_behind contexts>group2 behind
readouts 1
lengths beats
end
