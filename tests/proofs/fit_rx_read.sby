# Mutant 24, step 2 (fit_rx_read.sv). The fault task runs on RTL with its planted fault and the
# normal-equation macros' read data held at 0.

[tasks]
proof
fault

[options]
mode prove

[engines]
abc pdr

[script]
proof: read_slang --top iqc_fit macros.v iqc_clock_gate.v iqc_sram_normal.v iqc_divider.v iqc_cordic_serial.v iqc_fit.v fit_rx_read.sv
fault: read_slang -D READ_DATA_ZERO --top iqc_fit macros.v iqc_clock_gate.v iqc_sram_normal.v iqc_divider.v iqc_cordic_serial.v iqc_fit.v fit_rx_read.sv
prep -top iqc_fit
setundef -undriven -anyseq

[files]
macros.v
fit_rx_read.sv
rtl/iqc_clock_gate.v
rtl/iqc_sram_normal.v
rtl/iqc_divider.v
rtl/iqc_cordic_serial.v
rtl/iqc_fit.v
