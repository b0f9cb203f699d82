rtl/slb_pkg.sv
rtl/slb_sram_256x64.sv
rtl/slb_clock_gate.sv
rtl/slb_sync.sv
rtl/slb_reset_sync.sv
rtl/slb_scan_gate.sv
rtl/slb_ecc_encode.sv
rtl/slb_ecc_decode.sv
rtl/slb_hash.sv
rtl/slb_ingress.sv
rtl/slb_payload.sv
rtl/slb_match.sv
rtl/slb_pending.sv
rtl/slb_update_queue.sv
rtl/slb_decide.sv
rtl/slb_sweeper.sv
rtl/slb_table.sv
rtl/slb_health.sv
rtl/slb_ring.sv
rtl/slb_timebase.sv
rtl/slb_config.sv
rtl/slb_egress.sv
rtl/slb.sv
sim/fakeram_256x64.sv
sim/ICGx1_ASAP7_75t_R.sv
sim/INVx1_ASAP7_75t_R.sv
sim/AO22x1_ASAP7_75t_R.sv
sim/AND2x2_ASAP7_75t_R.sv
model/slb_model.sv
tb/slb_tb.sv
