rtl/iqc_clocks.v
rtl/iqc_clock_mux.v
rtl/iqc_test_clock_mux.v
rtl/iqc_clock_monitor.v
rtl/iqc_sync.v
rtl/iqc_reset_sync.v
tb/unit/kit_cells.v
tb/unit/tb_clocks.sv
