# The run level rises the given ns after rst_n rises (rst_n rises that much before Update-DR)
ir 1000
rst_low 0.3
arm rise_at_update 1.1 tm1_1
dr startm1_1 65 1
cycles 30
figure edges_m1_1 tm1_1.rise run_rise<tm1_1.rise
exists run_m1_1 bist_rise>tm1_1.rise
dr stopm1_1 65 0
cycles 50
rst_low 0.3
arm rise_at_update -0.1 t0_1
dr start0_1 65 1
cycles 30
figure edges_0_1 t0_1.rise run_rise>t0_1.rise
exists run_0_1 bist_rise>t0_1.rise
dr stop0_1 65 0
cycles 50
rst_low 0.3
arm rise_at_update -0.4 t0_4
dr start0_4 65 1
cycles 30
figure edges_0_4 t0_4.rise run_rise>t0_4.rise
exists run_0_4 bist_rise>t0_4.rise
dr stop0_4 65 0
cycles 50
rst_low 0.3
arm rise_at_update -0.9 t0_9
dr start0_9 65 1
cycles 30
figure edges_0_9 t0_9.rise run_rise>t0_9.rise
exists run_0_9 bist_rise>t0_9.rise
dr stop0_9 65 0
cycles 50
rst_low 0.3
arm rise_at_update -1.1 t1_1
dr start1_1 65 1
cycles 30
figure edges_1_1 t1_1.rise run_rise>t1_1.rise
exists run_1_1 bist_rise>t1_1.rise
dr stop1_1 65 0
cycles 50
rst_low 0.3
arm rise_at_update -1.4 t1_4
dr start1_4 65 1
cycles 30
figure edges_1_4 t1_4.rise run_rise>t1_4.rise
exists run_1_4 bist_rise>t1_4.rise
dr stop1_4 65 0
cycles 50
rst_low 0.3
arm rise_at_update -1.9 t1_9
dr start1_9 65 1
cycles 30
figure edges_1_9 t1_9.rise run_rise>t1_9.rise
exists run_1_9 bist_rise>t1_9.rise
dr stop1_9 65 0
cycles 50
rst_low 0.3
arm rise_at_update -2.1 t2_1
dr start2_1 65 1
cycles 30
figure edges_2_1 t2_1.rise run_rise>t2_1.rise
exists run_2_1 bist_rise>t2_1.rise
dr stop2_1 65 0
cycles 50
rst_low 0.3
arm rise_at_update -2.4 t2_4
dr start2_4 65 1
cycles 30
figure edges_2_4 t2_4.rise run_rise>t2_4.rise
exists run_2_4 bist_rise>t2_4.rise
dr stop2_4 65 0
cycles 50
rst_low 0.3
arm rise_at_update -3.4 t3_4
dr start3_4 65 1
cycles 30
figure edges_3_4 t3_4.rise run_rise>t3_4.rise
exists run_3_4 bist_rise>t3_4.rise
dr stop3_4 65 0
cycles 50
end
