# A finished BIST run with a stuck bit in grid bank 2 of slice 1 (fail bit 8 + 6 = 14),
# and rst_n falling the given ns before the Capture-DR edge of the next scan
fault g_slice[1] u_grid_bank2 7 5 1
ir 1000
dr start 65 1
cycles 3000
dr done 65 1
arm fall_at_capture -58 before58
dr capture58 65 1
dr later58 65 1
dr stop58 65 0
dr start58 65 1
cycles 3000
arm fall_at_capture -50 before50
dr capture50 65 1
dr later50 65 1
dr stop50 65 0
dr start50 65 1
cycles 3000
arm fall_at_capture -45 before45
dr capture45 65 1
dr later45 65 1
dr stop45 65 0
dr start45 65 1
cycles 3000
arm fall_at_capture -41 before41
dr capture41 65 1
dr later41 65 1
dr stop41 65 0
dr start41 65 1
cycles 3000
arm fall_at_capture -39 before39
dr capture39 65 1
dr later39 65 1
dr stop39 65 0
dr start39 65 1
cycles 3000
arm fall_at_capture -2 before2
dr capture2 65 1
dr later2 65 1
dr stop2 65 0
dr low 65 0
end
