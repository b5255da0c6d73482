+incdir+tb/unit
rtl/iqc_sync.v
rtl/iqc_reset_sync.v
rtl/iqc_clock_gate.v
rtl/iqc_sram_tones.v
rtl/iqc_sram_results.v
models/fakeram7_64x28.v
models/fakeram7_64x256.v
tb/unit/kit_cells.v
rtl/iqc_ahb.v
rtl/iqc_sequencer.v
tb/unit/tb_control_resets.sv
