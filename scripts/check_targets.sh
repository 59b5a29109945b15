#!/bin/sh
# Targets of both final layouts

# Inputs come from the Makefile: PLATFORM_DIR, MACRO_LEFS, LANE_DIR, TOP_DIR, LANE_LEF, SIGNOFF_DIR, OUT, FLOW_DIR,
# TOP_PINS, and LANE_RUN and TOP_RUN, the names of the levels' sign-off runs.
set -u
mkdir -p "$OUT"
status=0

# Drop fill and decaps from a copy of each final DEF, since the floorplan check counts every cell as placed
# logic and would read the occlusion region as full.
for level in mci_lane mci_top; do
    dir=$LANE_DIR
    [ $level = mci_top ] && dir=$TOP_DIR
    echo "targets: $level, final DEF without fill"
    if [ ! -f "$dir/final/$level.def" ]; then
        echo "FAIL: $dir/final/$level.def is missing"
        exit 1
    fi
    awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 }
        inside && $1 == "-" && $3 ~ /^(FILLER|DECAP)/ { next } { print }' \
        "$dir/final/$level.def" > "$OUT/$level.def"
done

# floorplan, pins, layers and scan of both levels, as the placed layouts are checked
for level in mci_lane mci_top; do
    lefs=$MACRO_LEFS
    pins=pins/$level.pins
    [ $level = mci_top ] && lefs="$MACRO_LEFS $LANE_LEF" && pins=$TOP_PINS
    echo "targets: $level, floorplan check of the final layout"
    BLOCK=$level FLOW_DIR=$FLOW_DIR CHECK_STAGE=final CHECK_MACRO_LEFS="$lefs" CHECK_DEF="$OUT/$level.def" CHECK_PINS=$pins \
        openroad -no_splash -exit scripts/check_floorplan.tcl > "$OUT/${level}_floorplan.log" 2>&1 || status=1
    grep -E "^(pass|FAIL|note|CHECK)" "$OUT/${level}_floorplan.log" || { echo "FAIL: no verdict from the floorplan check"; status=1; }
done

# start utilization, channels, routed layers and IR drop shares
echo "targets: mci_lane, start utilization and routed layers"
BLOCK=mci_lane FLOW_DIR=$FLOW_DIR TARGET_MACRO_LEFS="$MACRO_LEFS" TARGET_DEF="$OUT/mci_lane.def" \
    TARGET_START_DEF="$LANE_DIR/2_floorplan.def" \
    openroad -no_splash -exit scripts/check_targets.tcl > "$OUT/mci_lane_targets.log" 2>&1 || status=1
grep -E "^(PASS|FAIL|TARGETS)" "$OUT/mci_lane_targets.log" || { echo "FAIL: no verdict from the lane's targets"; status=1; }

echo "targets: mci_top, partitions, channels, routed layers and IR drop shares"
BLOCK=mci_top FLOW_DIR=$FLOW_DIR TARGET_MACRO_LEFS="$MACRO_LEFS $LANE_LEF" TARGET_DEF="$OUT/mci_top.def" \
    TARGET_IR_REPORTS="mci_lane $SIGNOFF_DIR/$LANE_RUN/report.json $LANE_DIR/final/mci_lane.def
        mci_top $SIGNOFF_DIR/$TOP_RUN/report.json $TOP_DIR/final/mci_top.def" \
    openroad -no_splash -exit scripts/check_targets.tcl > "$OUT/mci_top_targets.log" 2>&1 || status=1
grep -E "^(PASS|FAIL|TARGETS)" "$OUT/mci_top_targets.log" || { echo "FAIL: no verdict from the top's targets"; status=1; }

if [ $status -ne 0 ]; then
    echo "TARGETS FAIL"
    exit 1
fi
echo "TARGETS PASS"
