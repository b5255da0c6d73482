# Mutant 93, step 2 (capture_go.sv). The fault task runs on RTL with its planted fault.

[tasks]
proof
fault

[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top capture_harness macros.v iqc_sync.v iqc_clock_gate.v iqc_sram_tones.v iqc_sram_results.v iqc_sram_capture.v iqc_capture.v iqc_sequencer.v capture_harness.sv capture_go.sv
prep -top capture_harness
setundef -undriven -anyseq

[files]
macros.v
capture_harness.sv
capture_go.sv
rtl/iqc_sync.v
rtl/iqc_clock_gate.v
rtl/iqc_sram_tones.v
rtl/iqc_sram_results.v
rtl/iqc_sram_capture.v
rtl/iqc_capture.v
rtl/iqc_sequencer.v
