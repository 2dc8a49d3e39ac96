# The k-induction proof needs the lemmas, while PDR and the case see the property alone.
# PDR finds deep counterexamples slowly, so the case searches with bounded model checking.
# The case reads the edited copy of the aligner that make writes into build/formal/case.
[tasks]
proof
proof_pdr
reach
case

[options]
proof: mode prove
proof: depth 8
proof_pdr: mode prove
reach: mode cover
reach: depth 80
case: mode bmc
case: depth 48
timeout 600

[engines]
proof: smtbmc z3
proof_pdr: abc pdr
reach: smtbmc yices
case: smtbmc yices

# The harness names signals inside the aligner, which read_verilog leaves undriven, so
# every file is read with the slang front end.
[script]
proof: read_slang dfe_framer.sv dfe_sram_256x64.sv fakeram_256x64.sv dfe_aligner.sv aligner_half_frame.sv
reach: read_slang dfe_framer.sv dfe_sram_256x64.sv fakeram_256x64.sv dfe_aligner.sv aligner_half_frame.sv
proof_pdr: read_slang -DPROPERTY_ONLY dfe_framer.sv dfe_sram_256x64.sv fakeram_256x64.sv dfe_aligner.sv aligner_half_frame.sv
case: read_slang -DPROPERTY_ONLY dfe_framer.sv dfe_sram_256x64.sv fakeram_256x64.sv dfe_aligner.sv aligner_half_frame.sv
prep -top aligner_half_frame

[files]
rtl/dfe_framer.sv
rtl/dfe_sram_256x64.sv
model/fakeram_256x64.sv
proof: rtl/dfe_aligner.sv
proof_pdr: rtl/dfe_aligner.sv
reach: rtl/dfe_aligner.sv
case: build/formal/case/dfe_aligner.sv
tb/formal/aligner_half_frame.sv
