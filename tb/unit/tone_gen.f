rtl/iqc_cordic.v
rtl/iqc_tone_gen.v
tb/unit/tb_tone_gen.sv
