# Error counters through STATUS: copy time, and requests across rst_n and BIST
pose frame
header unknown 7
group stray 9 0 tlast
group stray2 9 0 open
pose frame2
cycles 50
ir 1001
dr ask1 33 1
figure copy_after_update request_rise#1 status_copy>request_rise#1
dr read1 33 1

# a request held across rst_n keeps its snapshot
rst_n 3 0.3 reset1
cycles 20
dr held1 33 1
dr withdraw1 33 0
dr after1 33 0

# a request made while rst_n is low is answered when it ends
rst_low 0.3 reset2
dr ask2 33 1
cycles 20
rst_high 0.3 reset2
figure copy_after_reset reset2.rise status_copy>reset2.rise
dr read2 33 1
dr withdraw2 33 0

# a request held across a BIST run, and one made during it
header unknown2 7
cycles 20
dr ask3 33 1
ir 1000
dr start 65 1
cycles 3000
ir 1001
dr held3 33 1
dr withdraw3 33 0
dr ask4 33 1
cycles 100
dr during4 33 1
ir 1000
dr stop 65 0
figure copy_after_bist run_fall#1 status_copy>run_fall#1
ir 1001
dr read4 33 1
dr withdraw4 33 0
end
