name,figure,value
brx,bench_cycles,2.68821e+06
brx,bench_grid_cycles,58792
brx,synth_cells,93978
