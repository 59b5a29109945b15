#!/bin/sh
# Hand-off manifest
#
# handoff_manifest.sh FOLDER FILE... > FOLDER/manifest.tsv

set -e
folder="$1"
shift

# The commit is that of the checkout that assembled the hand-off; a dirty tree had changes that no commit holds.
commit=$(git rev-parse HEAD) || { echo "FAIL: no commit to record" >&2; exit 1; }
changes=$(git status --porcelain | wc -l)
if [ "$changes" -eq 0 ]; then tree=clean; else tree="dirty ($changes paths changed or untracked)"; fi
printf '# commit\t%s\n# tree\t%s\n' "$commit" "$tree"
printf 'file\tbytes\tsha256\tcorner\tmode\tcontent\n'

for path in "$@"; do
    if [ ! -f "$path" ]; then
        echo "FAIL: $path is missing" >&2
        exit 1
    fi
    file=${path#"$folder"/}
    corner=-
    mode=-
    case "$file" in
        *.gds) content="layout, cells and blocks merged" ;;
        *.lef) content="abstract" ;;
        *_ss.lib) corner=ss; mode=func; content="timing model" ;;
        *_tt.lib) corner=tt; mode=func; content="timing model" ;;
        *_ff.lib) corner=ff; mode=func; content="timing model" ;;
        *_power.v) content="netlist with supply pins" ;;
        *.v) content="netlist without supply pins" ;;
        *.spef) corner="ss tt ff"; content="parasitics, one extraction that serves every corner" ;;
        *_func.sdc) mode=func; content="constraints" ;;
        *_shift.sdc) mode=shift; content="constraints" ;;
        *.pins) content="pin order file" ;;
        *.rst) content="guide to the hand-off" ;;
        *.txt) content="read-back record" ;;
        *) content="" ;;
    esac
    bytes=$(wc -c < "$path")
    sum=$(sha256sum "$path" | cut -d' ' -f1)
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$file" "$bytes" "$sum" "$corner" "$mode" "$content"
done
