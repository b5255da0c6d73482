rtl/iqc_coef_store.v
rtl/iqc_clock_gate.v
rtl/iqc_sync.v
rtl/iqc_reset_sync.v
rtl/iqc_sram_coef.v
models/fakeregfile_32x46.v
tb/unit/kit_cells.v
tb/unit/tb_coef_store.sv
