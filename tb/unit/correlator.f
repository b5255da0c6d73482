rtl/iqc_cordic.v
rtl/iqc_correlator.v
tb/unit/tb_correlator.sv
