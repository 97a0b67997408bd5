rtl/common/pda_pkg.sv
rtl/common/pda_clock_gate.sv
rtl/common/pda_sync2.sv
rtl/common/pda_sram_256x128.sv
rtl/top/pda_dispatch.sv
rtl/top/pda_channel.sv
rtl/top/pda_packer.sv
rtl/top/pda_traceback.sv
rtl/top/pda_row.sv
rtl/top/pda_merge.sv
rtl/top/pda_regs.sv
rtl/top/pda_apb.sv
rtl/top/pda_top.sv
