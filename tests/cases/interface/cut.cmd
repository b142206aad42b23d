# Groups cut short by tlast, each followed by another packet
pose frame
group tile0 0 10 tlast
pose pose1
header after1 7
taken after1
figure tlast_to_pose tile0.end pose1
figure tlast_to_abort tile0.end abort>tile0.end
figure pose_to_next pose1 after1
figure contexts_to_next contexts>tile0 after1
cycles 300

group tile0b 0 10 tlast
readout read1
taken read1
figure tlast_to_readout tile0b.end read1
figure abort_to_read_start abort>tile0b.end read_start>tile0b.end
readouts 1
cycles 100

pose frame2
group tile0c 0 10 tlast
group tile1c 1 full tlast
taken tile1c
figure tlast_to_group tile0c.end tile1c
cycles 400

# Groups cut short by a header
pose frame3
group tile0d 0 100 open
pose pose3
readout read3
taken read3
figure pose_cut_to_next pose3 read3
figure pose_cut_to_abort pose3 abort>pose3
readouts 2
cycles 100

pose frame4
group tile0e 0 100 open
group tile1e 1 0 tlast
pose pose4
taken pose4
figure group_cut_to_next tile1e pose4
cycles 300

pose frame5
group tile0f 0 100 open
group stray5 9 0 tlast
pose pose5
taken pose5
figure stray_cut_to_next stray5 pose5
cycles 300

pose frame6
group tile0g 0 100 open
header unknown6 7
pose pose6
taken pose6
figure unknown_cut_to_next unknown6 pose6
cycles 300

# a header right after a slice's row 31
pose frame7
group tile0h 0 187 open
pose pose7
group tile0i 0 full tlast
taken tile0i
figure row31_cut_to_next pose7 tile0i
cycles 300

# groups cut by tlast once their contexts have gone out
pose frame8
group tile0j 0 100 tlast
pose pose8
readout read8
taken read8
figure late_tlast_to_pose tile0j.end pose8
figure late_pose_to_read pose8 read8
figure late_tlast_to_abort tile0j.end abort>tile0j.end
readouts 3
cycles 100

pose frame9
group tile0k 0 100 tlast
readout read9
pose pose9
taken pose9
figure late_tlast_to_read tile0k.end read9
figure late_read_to_pose read9 pose9
figure late_abort_to_read_start abort>tile0k.end read_start>tile0k.end
readouts 4
lengths beats
end
