tb/models/INVx1_ASAP7_75t_L.v
tb/models/AO22x1_ASAP7_75t_L.v
rtl/itx_reset_sync.sv
rtl/itx_sync.sv
rtl/itx_cdc.sv
rtl/itx_regs.sv
tb/itx_regs_tb.sv
