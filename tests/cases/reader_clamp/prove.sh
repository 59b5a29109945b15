#!/usr/bin/env bash
# Proof of the last reader clamp

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=${PROOF_BUILD:-$here/../../../build/proof/reader_clamp}
mkdir -p "$work"

# Prove ok with FROM_FIRST set as given; returns the solver's verdict
prove() {
    yosys -q -l "$work/from_first$1.log" -p "read_verilog -sv $here/clamp.sv; chparam -set FROM_FIRST $1 reader_clamp;
        prep -top reader_clamp; sat -prove ok 1 -verify -show-inputs" > /dev/null 2>&1
}

# Check that no visited group has a raw last reader below 0
if prove 1; then
    echo "groups from the tile's first: proved"
else
    echo "groups from the tile's first: not proved, see $work/from_first1.log"
    echo "PROOF FAIL"
    exit 1
fi

# Check that the proof can fail: a group before the tile's first reaches -1
if prove 0; then
    echo "every group: proved, so the proof cannot tell"
    echo "PROOF FAIL"
    exit 1
fi
echo "every group: counterexample found, as expected"
echo "PROOF PASS"
