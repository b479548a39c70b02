#!/bin/sh
# Equivalence of a netlist with the RTL
set -e

for name in EQUIVALENCE_NETLIST EQUIVALENCE_SOURCES EQUIVALENCE_LIBS EQUIVALENCE_DIR; do
    eval value=\${$name:-}
    if [ -z "$value" ]; then
        echo "equivalence.sh: $name is not set" >&2
        exit 5
    fi
done
project=$(cd "$(dirname "$0")/.." && pwd -P)
top=${EQUIVALENCE_TOP:-pac}
budget=${EQUIVALENCE_BUDGET_S:-600}
threads=${EQUIVALENCE_THREADS:-4}
synthesis=${SYNTHESIS_TOOL:-gatesyn}
checker=${EQUIVALENCE_TOOL:-eqcheck}
netlist=$(realpath "$EQUIVALENCE_NETLIST")

# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the resolved folder with every input one level below.
mkdir -p "$EQUIVALENCE_DIR"
work=$(cd "$EQUIVALENCE_DIR" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/status"
mkdir -p "$work/in"
echo "equivalence.sh: netlist $EQUIVALENCE_NETLIST, working in $work"

# Reference from the RTL, without the scan outputs that the RTL ties low
lib_options=""
for lib in $EQUIVALENCE_LIBS; do
    lib_options="$lib_options --lib $(realpath "$lib")"
done
define_options=""
for define in ${EQUIVALENCE_DEFINES:-}; do
    define_options="$define_options -D $define"
done
"$synthesis" ref --top "$top" $lib_options $define_options --remove-port scan_out --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIVALENCE_SOURCES > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 4; }
echo "equivalence.sh: reference written, $(grep -c '^x ' "$work/in/ref.findings" || true) findings of x"

# Netlist without the scan outputs
python3 "$project/tests/equivalence/remove_port.py" "$netlist" "$work/in/net.v" --top "$top" --port scan_out

# Synthesis stages guide the search; hard links where the file system allows them
if [ -n "${EQUIVALENCE_HINTS:-}" ] && [ -d "$EQUIVALENCE_HINTS" ]; then
    cp -al "$(realpath "$EQUIVALENCE_HINTS")" "$work/in/stages" 2>/dev/null \
        || cp -r "$(realpath "$EQUIVALENCE_HINTS")" "$work/in/stages"
    hints="hints: ['in/stages']"
else
    hints=""
fi

# Job
liberty=""
for lib in $EQUIVALENCE_LIBS; do
    liberty="$liberty${liberty:+, }'$(realpath "$lib")'"
done
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|$liberty|" -e "s|@HINTS@|$hints|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
    "$project/tools/equivalence_job.yaml" > "$work/job.yaml"

# Check, showing the checker's progress lines as they come
start=$(date +%s)
{ (cd "$work" && "$checker" --config job.yaml); echo $? > "$work/status"; } 2>&1 \
    | tee "$work/run.log" | grep --line-buffered "search is at work" || true
status=$(cat "$work/status")
seconds=$(( $(date +%s) - start ))
grep "diagnosis" "$work/run.log" | cut -c1-300 | tail -8 || true
grep "Found difference for" "$work/run.log" | head -8 || true
grep "Verdict" "$work/run.log" || true
if [ "$status" -eq 0 ]; then
    echo "EQUIVALENCE PASS: $EQUIVALENCE_NETLIST equals the RTL, in $seconds s"
else
    echo "EQUIVALENCE FAIL: exit $status after $seconds s, see $work/run.log and $work/report.json"
fi
exit "$status"
