# Memory BIST during a readout, ended by Update-DR, Test-Logic-Reset and trst_n
pose frame
readout read
cycles 100
ir 1000
dr start1 65 1
figure ready_closed run_rise#1 ready_fall>run_rise#1
figure valid_closed run_rise#1 valid_fall>run_rise#1
figure update_to_run update<run_rise#1 run_rise#1
cycles 3000
dr poll1 65 1
dr stop1 65 0
figure open_update_done run_fall#1 ready_rise>run_fall#1
dr idle1 65 0
cycles 100

dr start2 65 1
cycles 500
dr stop2 65 0
figure open_update_running run_fall#2 ready_rise>run_fall#2
cycles 100

dr start3 65 1
cycles 3000
tlr
figure open_tlr_done run_fall#3 ready_rise>run_fall#3
cycles 100
ir 1000
dr start4 65 1
cycles 500
tlr
figure open_tlr_running run_fall#4 ready_rise>run_fall#4
cycles 100

ir 1000
dr start5 65 1
cycles 3000
trst
figure open_trst_done run_fall#5 ready_rise>run_fall#5
cycles 100
ir 1000
dr start6 65 1
cycles 500
trst
figure open_trst_running run_fall#6 ready_rise>run_fall#6
cycles 100
lengths beats
end
