#!/bin/sh
# tools/eqcheck.sh WORK_DIR NETLIST STAGES_DIR THREADS BUDGET_S RTL_FILES...
# eqcheck refuses inputs behind a symbolic link or in its working folder, so it runs in the real folder with the inputs one below
set -e
work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
threads=$4
budget=$5
shift 5
root=$(pwd)
liberty=$(printf 'source flow/settings.tcl\nputs [join $slow_liberty " "]\n' | tclsh)

rm -rf "$work"
mkdir -p "$work/in"

# reference from the RTL and a copy of the netlist, both without the scan outputs
gatesyn ref --top cuckoo_reg $(for lib in $liberty; do printf -- '--lib %s ' "$lib"; done) \
    --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1
python3 - "$netlist" "$work/in/net.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(");", text.index("module cuckoo_reg"))
head = text[:head_end]
start = head.index("(") + 1
ports = [port.strip() for port in head[start:].split(",") if port.strip() != "scan_out"]
text = head[:start] + ",\n    ".join(ports) + text[head_end:]
text = re.sub(r"^(\s*)output (\[8:0\] )?scan_out;", r"\1wire \2scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
EDIT
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: cuckoo_reg
verilog_design2_top: cuckoo_reg
liberty_files: [$(echo $liberty | sed "s/^/'/; s/ /', '/g; s/$/'/")]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, cfg_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1
status=$?
tail -5 run.log
exit $status
