#!/bin/sh
# Equivalence of a placed netlist with the RTL

# usage: equiv.sh TOP NETLIST WORK STAGES THREADS -- LIBS -- RTL FILES
top="$1"; netlist="$2"; work="$3"; stages="$4"; threads="$5"
shift 5
[ "$1" = "--" ] || { echo "equiv: usage error"; exit 2; }
shift
libs=""
while [ "$1" != "--" ]; do libs="$libs $1"; shift; done
shift
rtl="$*"

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs below it.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"

# Take the scan outputs off the reference and off a copy of the netlist, and hold scan_en at 0.
echo "equivalence of $top: writing the reference"
gatesyn ref --top "$top" $(for lib in $libs; do echo --lib "$lib"; done) --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }
python3 - "$netlist" "$work/in/net.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
end = text.index(");")
ports = [port.strip() for port in text[text.index("(") + 1:end].split(",")]
header = text[:text.index("(") + 1] + ",\n    ".join(port for port in ports if port != "scan_out")
body = re.sub(r"^(\s*)output (\[\d+:0\] )?scan_out;", r"\1wire \2scan_out;", text[end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(header + body)
EDIT

liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "equivalence of $top: proving $netlist"
cd "$work" && eqcheck --config job.yaml > run.log 2>&1
status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "EQUIVALENCE FAIL: $top (exit $status)"
    exit 1
fi
echo "EQUIVALENCE PASS: $top"
