# Mutant 91, step 1 (fit_requests.sv), on ECO 2's copy. The fault task runs on that copy with its
# planted fault.

[tasks]
proof
fault

[options]
mode prove

[engines]
abc pdr

# ECO 2's sequencer uses read_done before its declaration, which the reader refuses unless allowed.
[script]
read_slang --allow-use-before-declare --top iqc_sequencer macros.v iqc_sync.v iqc_clock_gate.v iqc_sram_tones.v iqc_sram_results.v iqc_sequencer.v fit_requests.sv
prep -top iqc_sequencer
setundef -undriven -anyseq

[files]
macros.v
fit_requests.sv
rtl/iqc_sync.v
rtl/iqc_clock_gate.v
rtl/iqc_sram_tones.v
rtl/iqc_sram_results.v
rtl/iqc_sequencer.v
