#!/usr/bin/env bash
# Parameter proof of a case: the model's output ok holds at one value and has a counterexample at another

set -uo pipefail

if [ $# -ne 4 ]; then
    echo "usage: prove.sh CASE PARAMETER HOLDS FAILS"
    exit 2
fi
name=$1
parameter=$2
holds=$3
fails=$4
here=$(cd "$(dirname "$0")" && pwd)
sources=("$here/$name"/*.sv)
work=${PROOF_BUILD:-$here/../../build/proof}/$name
mkdir -p "$work"
[ -f "${sources[0]}" ] || { echo "no model in $here/$name"; echo "PROOF FAIL"; exit 1; }

# Prove ok with the parameter at a value; returns the solver's verdict
prove() {
    yosys -q -l "$work/$parameter$1.log" -p "read_verilog -sv ${sources[*]}; chparam -set $parameter $1 $name;
        prep -top $name; sat -prove ok 1 -verify -show-inputs" > /dev/null 2>&1
}

if prove "$holds"; then
    echo "$name, $parameter = $holds: proved"
else
    echo "$name, $parameter = $holds: not proved, see $work/$parameter$holds.log"
    echo "PROOF FAIL"
    exit 1
fi

# The proof must be able to fail, by a counterexample and not by a crash
if prove "$fails"; then
    echo "$name, $parameter = $fails: proved, so the proof cannot tell"
    echo "PROOF FAIL"
    exit 1
fi
if ! grep -q "proof did fail" "$work/$parameter$fails.log"; then
    echo "$name, $parameter = $fails: no counterexample in $work/$parameter$fails.log"
    echo "PROOF FAIL"
    exit 1
fi
echo "$name, $parameter = $fails: counterexample found, as expected"
echo "PROOF PASS"
