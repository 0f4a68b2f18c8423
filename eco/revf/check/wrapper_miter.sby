# =============================================================================
# wrapper_miter.sby : revision E and F 256x32 wrappers proved equal
# =============================================================================

[tasks]
bounded
unbounded
selftest
unbounded_selftest

[options]
bounded: mode bmc
bounded: depth 20
bounded: timeout 1800
unbounded: mode prove
unbounded: timeout 720
selftest: mode bmc
selftest: depth 24
selftest: timeout 600
unbounded_selftest: mode prove
unbounded_selftest: timeout 720
multiclock on

[engines]
bounded: smtbmc yices
unbounded: abc pdr
selftest: smtbmc yices
unbounded_selftest: abc pdr

[script]
read_slang --top revf_wrapper_miter wrapper_miter.sv reve_sram_256x32.sv dcc_sram_256x32.sv dcc_clock_gate.sv clock_gate_model.sv sky130_sram_1kbyte_1rw1r_32x256_8.v
prep -top revf_wrapper_miter
formalff -clk2ff w:step %co t:$dff %i
memory_map
setundef -anyseq
setundef -zero -init
opt -fast

[files]
eco/revf/check/wrapper_miter.sv
build/revf_verify/formal/src/reve_sram_256x32.sv
build/revf_verify/formal/src/dcc_clock_gate.sv
build/revf_verify/formal/src/sky130_sram_1kbyte_1rw1r_32x256_8.v
checks/rotator/clock_gate_model.sv
bounded: dcc_sram_256x32.sv build/revf_verify/formal/src/dcc_sram_256x32.sv
unbounded: dcc_sram_256x32.sv build/revf_verify/formal/src/dcc_sram_256x32.sv
selftest: dcc_sram_256x32.sv build/revf_verify/formal/bad/dcc_sram_256x32.sv
unbounded_selftest: dcc_sram_256x32.sv build/revf_verify/formal/bad/dcc_sram_256x32.sv
