#!/bin/bash
set -eo pipefail

name=$1
netlist=$2
shift 2
holds=()
removed=()
while [ $# -gt 0 ]; do
    case $1 in
        --hold) holds+=(--hold "$2"); shift 2 ;;
        --remove) removed+=("$2"); shift 2 ;;
        *) echo "eqcheck.sh: unknown option $1" >&2; exit 2 ;;
    esac
done
if [ -z "$name" ] || [ ! -s "$netlist" ]; then
    echo "usage: eqcheck.sh NAME NETLIST [--hold PORT=VALUE].. [--remove PORT].." >&2
    exit 2
fi

# RUN FOLDER
# eqcheck refuses paths through symbolic links (build/ is one) and inputs in
# the folder it runs in, so it runs in the resolved folder with inputs in in/.
run=$(realpath -m build/eqcheck)/$name
rm -rf "$run"
mkdir -p "$run/in"

# REFERENCE
libs=()
for lib in $EQCHECK_LIBS; do
    libs+=(--lib "$(realpath "$lib")")
done
gatesyn ref --top "$DESIGN_TOP" "${libs[@]}" --threads "$EQCHECK_THREADS" \
    ${removed[@]/#/--remove-port } -o "$run/in/ref.v" --findings "$run/in/ref.findings" \
    $RTL_FILES > "$run/ref.log" 2>&1 || { tail -20 "$run/ref.log"; exit 2; }

# NETLIST
if [ ${#removed[@]} -gt 0 ]; then
    python3 scripts/drop_ports.py "$netlist" "$run/in/net.v" --top "$DESIGN_TOP" ${removed[@]/#/--port }
else
    cp "$netlist" "$run/in/net.v"
fi

# HINTS
# Without the stages of synthesis the search found no register pairing and ended
# with no answer, so a run without them fails here at once.
if [ ! -f "$EQCHECK_HINTS/hints.lec" ]; then
    echo "eqcheck.sh: no stages in $EQCHECK_HINTS: synthesize again to write them" >&2
    exit 2
fi
cp -r "$EQCHECK_HINTS" "$run/in/stages"

# JOB
python3 scripts/fill_job.py tools/eqcheck.yaml "$run/job.yaml" --design design.json \
    "${libs[@]}" "${holds[@]}" --hints in/stages \
    --threads "$EQCHECK_THREADS" --wall "$EQCHECK_WALL"

# CHECK
# Only exit 0 is a pass. A real fault can also end as 2, no answer.
cd "$run"
status=0
SECONDS=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out
echo "eqcheck.sh: $name ended with exit $status after $SECONDS s, report in $run"
exit $status
