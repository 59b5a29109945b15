#!/bin/sh
# Equivalence of a synthesized netlist with its RTL

# usage: equiv_rtl.sh TOP NETLIST STAGES WORK THREADS -- LIBS -- RTL
top="$1"; netlist="$2"; stages="$3"; work="$4"; threads="$5"
shift 5
[ "$1" = "--" ] || { echo "equiv_rtl: usage error"; exit 2; }
shift
libs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do libs="$libs $1"; shift; done
[ "$1" = "--" ] || { echo "equiv_rtl: usage error"; exit 2; }
shift
rtl="$*"
for input in "$netlist" $libs $rtl; do
    [ -f "$input" ] || { echo "EQUIVALENCE FAIL: $top (missing $input)"; exit 1; }
done
[ -f "$stages/ladder.txt" ] || { echo "EQUIVALENCE FAIL: $top (no synthesis stages in $stages)"; exit 1; }
start=$(date +%s)

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs below it.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$(realpath "$stages")" "$work/in/stages"

# write the reference
echo "equivalence of $top with its RTL: writing the reference"
gatesyn ref --top "$top" $(for lib in $libs; do echo --lib "$lib"; done) --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; echo "EQUIVALENCE FAIL: $top (no reference)"; exit 1; }

# list the unknowns of the RTL
unknowns=$(grep -c "^x \|can pass the end" "$work/in/findings.txt")
echo "equivalence of $top with its RTL: $unknowns unknowns in the RTL, taken as free choices of synthesis"
grep "^x \|can pass the end" "$work/in/findings.txt" | sed 's/^/    /'

# Let each x of the reference stand for whatever the netlist holds there, such as a read past the end of an array.
# The checker allows that only with free registers, so the registers are not paired by name.
liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: $threads
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# prove
echo "equivalence of $top with its RTL: proving $netlist"
(cd "$work" && timeout 900 eqcheck --config job.yaml > run.log 2>&1)
status=$?
grep "Verdict:" "$work/run.log" | tail -1 | sed 's/^.*\[eqcheck\] //'
echo "equivalence of $top with its RTL: $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
    tail -5 "$work/run.log"
    echo "EQUIVALENCE FAIL: $top against its RTL (exit $status)"
    exit 1
fi
echo "EQUIVALENCE PASS: $top against its RTL"
