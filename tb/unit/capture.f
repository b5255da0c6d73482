rtl/iqc_capture.v
rtl/iqc_clock_gate.v
rtl/iqc_sram_capture.v
models/fakeram_256x64.v
tb/unit/kit_cells.v
tb/unit/tb_capture.sv
