#!/bin/bash
# =============================================================================
# mutant_equivalence.sh : mutants of revision D's RTL against the RTL
# =============================================================================

# Usage: tools/mutant_equivalence.sh MUTANT [WORK], from the project's root,
# after make revd-design. MUTANT is upper_hold, band_low or identifier. The
# exit status is eqcheck's, 0 only for a proof and 1 for a difference.

set -euo pipefail

mutant=$1

# eqcheck refuses a path through a link (build/ is one), so the folder is
# resolved, and its inputs lie one folder below it.
work=$(realpath -m "${2:-build/tb_e/mutants/$mutant}")
design=${MUTANT_DESIGN:-build/dcc_d}
threads=${MUTANT_THREADS:-3}
budget=${MUTANT_BUDGET:-1800}

# -----------------------------------------------------------------------------
# Mutated copy of the RTL
# -----------------------------------------------------------------------------

# One operator or condition, changed as the mutants check draws it. The band
# register is loaded in every clocked cycle but the launch. The identifier
# mutant is the bad input, a difference that a ring read shows soon after
# reset, on which the job must end as not equivalent.
rm -rf "$work"
inputs=$work/inputs
mkdir -p "$inputs" "$work/rtl"
cp "$design"/rtl/*.sv "$work/rtl/"
python3 - "$mutant" "$work/rtl" <<'EOF' || exit 4
import os, sys
mutant, folder = sys.argv[1:]
hold = "    end else if (inverse_pass && token_valid[6] && token_index[6] != 8'd0) begin\n"
anchor = "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      exponent <= 6'd0;\n"
changes = {
    "upper_hold": ("dcc_rotator.sv", [(hold, "    end else if (1'b1 && token_index[6] != 8'd0) begin\n")]),
    "band_low":   ("dcc_rotator.sv", [("      band_low_q  <= band_low;\n", ""),
                                      (anchor, "  always_ff @(posedge clk) begin\n    if (!launch) begin\n"
                                               "      band_low_q <= band_low;\n    end\n  end\n\n" + anchor)]),
    "identifier": ("dcc_ring_node.sv", [("32'h0DCC_0100;", "32'h0DCC_0101;")]),
}
if mutant not in changes:
    sys.exit(f"mutant_equivalence: unknown mutant {mutant}")
name, edits = changes[mutant]
path = os.path.join(folder, name)
text = open(path).read()
for before, after in edits:
    if text.count(before) != 1:
        sys.exit(f"mutant_equivalence: the text to change is not found once in {path}")
    text = text.replace(before, after)
open(path, "w").write(text)
open(os.path.join(folder, "..", "mutated"), "w").write(name + "\n")
EOF
mutated=$(cat "$work/mutated")
diff -u "$design/rtl/$mutated" "$work/rtl/$mutated" > "$work/mutant.diff" || true

sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design/design.json")
printf '%s\n' $sources > "$work/golden.f"
printf '%s\n' $sources | sed "s:^$design/rtl/:$work/rtl/:" > "$work/mutant.f"

libraries=("$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
           "$design/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
           "$design/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib")
for library in "${libraries[@]}"; do
  cp "$library" "$inputs/"
done

# -----------------------------------------------------------------------------
# Mutant netlist and golden reference
# -----------------------------------------------------------------------------

SYNTH_TOP=dcc \
SYNTH_FILE_LIST=$work/mutant.f \
SYNTH_LIBS="${libraries[*]}" \
SYNTH_TECH_LEF=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
SYNTH_DONT_USE="sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*" \
SYNTH_KEEP_REGISTERS="u_correlator.lost_lock u_registers.status_clear" \
SYNTH_SDC=constraints/dcc_func.sdc \
SYNTH_THREADS=$threads \
SYNTH_NETLIST=$inputs/mutant.v \
SYNTH_REPORTS=$inputs/reports \
gatesyn tools/synthesize.tcl > "$work/synthesis.log" 2>&1 || { echo "mutant_equivalence: synthesis failed"; exit 5; }

reference=(gatesyn ref --top dcc -o "$inputs/golden.v" --findings "$inputs/golden.findings")
for library in "${libraries[@]}"; do
  reference+=(--lib "$inputs/$(basename "$library")")
done
"${reference[@]}" $sources > "$work/reference.log" 2>&1 || { echo "mutant_equivalence: no reference"; exit 5; }

# -----------------------------------------------------------------------------
# Proof from reset at the ports
# -----------------------------------------------------------------------------

# Both designs start from the reset of both domains, with scan held off, and
# every output is compared in every cycle after it.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/golden.v', 'inputs/golden.v.boxes']
  - ['inputs/mutant.v', 'inputs/golden.v.boxes']
verilog_design1_top: 'dcc'
verilog_design2_top: 'dcc'
liberty_files: ['inputs/$(basename "${libraries[0]}")', 'inputs/$(basename "${libraries[1]}")', 'inputs/$(basename "${libraries[2]}")']
mode: reset
reset: {core_rst_n: 0, ring_rst_n: 0}
reset_cycles: 8
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['inputs/reports/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

status=0
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -h "Verdict" "$work/eqcheck.out" | tail -1 || true
echo "mutant_equivalence: $mutant exit $status"
exit $status
