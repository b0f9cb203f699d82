rtl/slb_pkg.sv
sim/INVx1_ASAP7_75t_R.sv
sim/AO22x1_ASAP7_75t_R.sv
rtl/slb_reset_sync.sv
tb/timebase/slb_sync_skewed.sv
rtl/slb_timebase.sv
tb/timebase/timebase_restart_tb.sv
