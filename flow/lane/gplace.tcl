source [file dirname [info script]]/common.tcl

open_stage 2_swap

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* DFFLQx4* DHL* DLL* ICG*}
global_placement -timing_driven -density [setting LANE_DENSITY 0.65] -pad_left 1 -pad_right 1

save_stage 3_gplace
