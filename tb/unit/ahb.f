+incdir+tb/unit
rtl/iqc_sync.v
rtl/iqc_ahb.v
tb/unit/tb_ahb.sv
