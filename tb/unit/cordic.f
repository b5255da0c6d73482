rtl/iqc_cordic.v
tb/unit/tb_cordic.sv
