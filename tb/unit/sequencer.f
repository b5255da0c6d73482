rtl/iqc_sync.v
rtl/iqc_clock_gate.v
rtl/iqc_sram_tones.v
rtl/iqc_sram_results.v
rtl/iqc_sram_capture.v
models/fakeram7_64x28.v
models/fakeram7_64x256.v
models/fakeram_256x64.v
tb/unit/kit_cells.v
rtl/iqc_cordic.v
rtl/iqc_tone_gen.v
rtl/iqc_capture.v
rtl/iqc_correlator.v
rtl/iqc_sequencer.v
tb/unit/tb_sequencer.sv
