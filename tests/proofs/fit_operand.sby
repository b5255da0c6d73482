# Mutant 27 (fit_operand.sv), on ECO 2's copy. The fault task runs on that copy with its planted
# fault, and the mutant task on it with mutant 27, where the property must hold as well.

[tasks]
proof
fault
mutant

[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top iqc_fit macros.v iqc_clock_gate.v iqc_sram_normal.v iqc_divider.v iqc_cordic_serial.v iqc_fit.v fit_operand.sv
prep -top iqc_fit
setundef -undriven -anyseq

[files]
macros.v
fit_operand.sv
rtl/iqc_clock_gate.v
rtl/iqc_sram_normal.v
rtl/iqc_divider.v
rtl/iqc_cordic_serial.v
rtl/iqc_fit.v
