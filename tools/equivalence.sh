#!/bin/bash
# Equivalence of a netlist with the RTL or with another netlist

set -euo pipefail
netlist=$1
stages=$2
work=$3
rtl_files=$4
macros=$5
threads=$6
more_stages=${7:-}
budget=${8:-600}
golden_netlist=${9:-}
top=muon_refit
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells_library=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Work in the real folder, since the checker refuses paths through links and inputs beside its job
mkdir -p "$work/inputs"
work=$(readlink -f "$work")
stages=$(readlink -f "$stages")
hints="'$stages'"
if [ -n "$more_stages" ]; then
    hints="$hints, '$(readlink -f "$more_stages")'"
fi
root=$PWD

# List the libraries
libraries=(--lib "$cells_library")
liberty_files="'$cells_library'"
for macro in $macros; do
    libraries+=(--lib "$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
    liberty_files+=", '$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
done

# Copy a netlist without the scan outputs of its top module
copy_without_scan_outputs() {
    echo "equivalence: copying $1 without the scan outputs"
    python3 - "$root/$1" "$2" "$top" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
start = re.search(r"^module " + re.escape(sys.argv[3]) + r"\s*\(", text, re.M).start()
end = text.index("endmodule", start)
module = text[start:end]
header_end = module.index(";")
header = re.sub(r",\s*scan_out\b", "", module[:header_end])
body = module[header_end:]
body = re.sub(r"\n\s*output \[23:0\] scan_out;", "", body)
body, assigned = re.subn(r"\n\s*assign scan_out\[\d+\] = [^;]*;", "", body)
body, driven = re.subn(r"\bscan_out\[", "scan_out_removed[", body)
body = ";\n wire [23:0] scan_out_removed" + body
if re.search(r"\bscan_out\b", header + body):
    sys.exit("equivalence: scan_out still named in the netlist copy")
open(sys.argv[2], "w").write(text[:start] + header + body + text[end:])
print(f"equivalence: {assigned + driven} scan outputs taken off")
EOF
}

if [ -n "$golden_netlist" ]; then
    # Take another netlist as the golden, which holds no x
    copy_without_scan_outputs "$golden_netlist" "$work/inputs/golden.v"
    golden=inputs/golden.v
    candidate=inputs/netlist.v
    golden_x=free
else
    # Write the reference without the scan outputs, which the RTL ties low and layout rewires
    echo "equivalence: writing the reference of $top"
    gatesyn ref --top $top "${libraries[@]}" --remove-port scan_out \
        --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" $rtl_files > "$work/reference.log" 2>&1 \
        || { tail -20 "$work/reference.log"; exit 1; }
    echo "equivalence: reference findings: $(cut -f1 -d' ' "$work/inputs/findings.txt" | sort | uniq -c | tr '\n' ' ')"
    golden="['inputs/reference.v', 'inputs/reference.v.boxes']"
    candidate="['inputs/netlist.v', 'inputs/reference.v.boxes']"

    # Let an x of the RTL take any value where the findings show one, as a read past an array's end
    golden_x=free
    if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/inputs/findings.txt"; then
        golden_x=dont_care
        echo "equivalence: the reference holds x, so the check takes it as any value"
    fi
fi
copy_without_scan_outputs "$netlist" "$work/inputs/netlist.v"

# Write the job: every clock listed, scan held off, and the crossings left to the timing checks.
# The proof of the placed netlist takes under a minute, so ten minutes is ample and a longer run
# fails, as CI's whole run has about twenty. A netlist that keeps the names of another synthesis
# is proved with that synthesis's stages as hints too.
cat > "$work/job.yaml" <<EOF
input_paths:
  - $golden
  - $candidate
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$liberty_files]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, hclk, jtag_tck]
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, hresetn: 0, jtag_trst_n: 0}
reset_cycles: 4
hints: [$hints]
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

# Prove; only a proof passes
echo "equivalence: proving, log in $work/eqcheck.log"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equivalence: FAIL, eqcheck ended with $status"
    exit 1
fi
echo "equivalence: proved"
