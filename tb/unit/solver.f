rtl/iqc_divider.v
rtl/iqc_solver.v
tb/unit/tb_solver.sv
