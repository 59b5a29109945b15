#!/usr/bin/env bash
# Rounding proof of the vector scaling

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=${PROOF_BUILD:-$here/../../../build/proof/scale_rounding}
mkdir -p "$work"

# Prove ok for a cut of CUT bits; returns the solver's verdict
prove() {
    yosys -q -l "$work/cut$1.log" -p "read_verilog -sv $here/rounding.sv; chparam -set CUT $1 scale_rounding;
        prep -top scale_rounding; sat -prove ok 1 -verify -show-inputs" > /dev/null 2>&1
}

# Check that bits 2 to 0 of the product never reach a position
if prove 3; then
    echo "cut of 3 bits: proved"
else
    echo "cut of 3 bits: not proved, see $work/cut3.log"
    echo "PROOF FAIL"
    exit 1
fi

# Check that the proof can fail: bit 3 does reach a position
if prove 4; then
    echo "cut of 4 bits: proved, so the proof cannot tell"
    echo "PROOF FAIL"
    exit 1
fi
echo "cut of 4 bits: counterexample found, as expected"
echo "PROOF PASS"
