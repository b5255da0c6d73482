rtl/iqc_divider.v
rtl/iqc_cordic_serial.v
rtl/iqc_clock_gate.v
rtl/iqc_sram_normal.v
rtl/iqc_fit.v
models/fakeregfile_64x64.v
tb/unit/kit_cells.v
tb/unit/tb_fit.sv
