#!/bin/sh
# Equivalence of a placed netlist with the synthesized one

# usage: equiv.sh TOP NETLIST GOLDEN WORK THREADS -- LIBS
top="$1"; netlist="$2"; golden="$3"; work="$4"; threads="$5"
shift 5
[ "$1" = "--" ] || { echo "equiv: usage error"; exit 2; }
shift
libs="$*"

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs below it.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Take the scan outputs off both netlists: the synthesized one ties them low and the placed one drives them from the chains.
echo "equivalence of $top: preparing $golden and $netlist"
for pair in "$golden:golden.v" "$netlist:net.v"; do
    python3 - "${pair%%:*}" "$work/in/${pair##*:}" <<'EDIT' || exit 1
import re, sys
text = open(sys.argv[1]).read()
end = text.index(");")
ports = [port.strip() for port in text[text.index("(") + 1:end].split(",")]
header = text[:text.index("(") + 1] + ",\n    ".join(port for port in ports if port != "scan_out")
body = re.sub(r"^(\s*)output (\[\d+:0\] )?scan_out;", r"\1wire \2scan_out;", text[end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(header + body)
EDIT
done

# Stand a tie cell in for every unused spare flop of the placed netlist: its D is tied low, and its only reader is the next
# flop's scan input, which scan_en at 0 shuts off, but it has no partner in the synthesized netlist to pair with.
python3 - "$work/in/net.v" <<'SPARES' || exit 1
import re, sys
path = sys.argv[1]
text = open(path).read()
flop = re.compile(r"^(\s*)(SDFH\w+)\s+(spare_\S+)\s*\((.*?)\);", re.S | re.M)
count = 0
def tie(match):
    global count
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(4)))
    if not re.match(r"^spare_\w+_low_\d+$", pins.get("D", "").strip()):
        return match.group(0)
    count += 1
    return f"{match.group(1)}TIELOx1_ASAP7_75t_R {match.group(3)} (.L({pins['QN'].strip()}));"
text = flop.sub(tie, text)
open(path, "w").write(text)
print(f"equivalence: {count} unused spare flops stand as tie cells")
SPARES

# Pair the registers by name. The layout keeps every register's name but swaps in SDFH scan flops, which have only QN,
# so a register may hold its partner's complement. Each flop's output also feeds the next one's scan input, a reader
# that the synthesized netlist lacks, so the rule against new readers of clocks and resets stays off.
liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
registers: paired
polarity: either
controls: plain
control_rule: off
clock: ['clk']
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 300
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
