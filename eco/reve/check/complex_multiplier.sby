# =============================================================================
# complex_multiplier.sby : revision E multiplier equal to revision D's
# =============================================================================

[tasks]
equal
broken

[options]
mode prove
depth 4
broken: expect fail

[engines]
smtbmc yices

[script]
read_slang dcc_complex_multiplier.sv
rename dcc_complex_multiplier revd_complex_multiplier

# The revised module is revision D's with the project's patch applied.
! patch -s -o revised.sv dcc_complex_multiplier.sv 01-complex-multiplier.patch

# A carry of 1 in place of 2 for the negated rows, which only shows when a
# product is subtracted, must make the proof fail.
broken: ! sed -i -e "s/{33'd0, negate_real, 1'b0}/{34'd0, negate_real}/" revised.sv

read_slang revised.sv complex_multiplier_miter.sv --top complex_multiplier_miter
prep -top complex_multiplier_miter

# Paths from the project root, where the proof is run.
[files]
rtl/dcc_complex_multiplier.sv
eco/reve/rtl/01-complex-multiplier.patch
eco/reve/proof/complex_multiplier_miter.sv
