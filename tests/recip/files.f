../../rtl/rast_clock_gate.sv
../../rtl/rast_delay_ring.sv
../../rtl/rast_recip.sv
rast_recip_tb.sv
