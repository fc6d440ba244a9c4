#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
here=$root/tests/flat
cd "$root"
export PYTHONDONTWRITEBYTECODE=1
source scripts/grade.sh || exit 1

work=${FLAT_BAD_BUILD:-build/${grade_dir}flat_bad}
slice_dir=${SLICE_SIGNOFF_DIR:-build/signoff/vaslui_slice$grade_suffix}
top_dir=${TOP_SIGNOFF_DIR:-build/signoff/vaslui$grade_suffix}
delayed_slice=${DELAYED_SLICE:-u_slice7}
delay_cells=${DELAY_CELLS:-8}
rm -rf "$work"
mkdir -p "$work"
status=0

# the faulty copies link to the sound slice files, wherever they lie
case $slice_dir in
  /*) slice_source=$slice_dir ;;
  *) slice_source=$root/$slice_dir ;;
esac

source "$root/tests/expect.sh" || exit 1

for file in "$slice_dir/layout/final.v" "$top_dir/layout/final.v" \
    "$slice_dir"/parasitics/{SS,FF}.spef "$top_dir"/parasitics/{SS,FF}.spef; do
  if [ ! -s "$file" ]; then
    echo "FAIL no input $file"
    exit 1
  fi
done

# sound input
expect pass sound "^func +SS .* pass$;^func +FF .* pass$;^flat: 2 passed, 0 failed$" \
  env FLAT_BUILD="$work/sound" FLAT_RUNS="func:SS func:FF" "$here/run.sh"

# a chain of buffers on the clock pin of one slice, in the top netlist and in
# its parasitics, so that the slice's clock arrives late
bad_top=$work/top_delay
mkdir -p "$bad_top/layout" "$bad_top/parasitics"
clock_net=$(python3 - "$top_dir/layout/final.v" "$delayed_slice" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
found = re.findall(r"(?m)^\s*vaslui_slice\s+" + re.escape(sys.argv[2]) + r"\s*\((.*?)\);", text, re.S)
if len(found) != 1:
    sys.exit(f"{sys.argv[1]}: {len(found)} instances {sys.argv[2]}")
net = re.search(r"\.clk\(\s*([^()\s]+)\s*\)", found[0])
if net is None:
    sys.exit(f"{sys.argv[2]} has no clk pin")
print(net.group(1))
PY
) || exit 1
python3 tests/netlist/netlist_edit.py "$top_dir/layout/final.v" "$bad_top/layout/netlist.v" \
  "$delayed_slice" clk "flat_delay_net$delay_cells" || exit 1
python3 - "$bad_top" "$top_dir" "$delayed_slice" "$clock_net" "$delay_cells" <<'PY' || exit 1
import re
import sys

bad, source, slice_name, clock_net, count = sys.argv[1:6]
count = int(count)
cell = "BUFx2_ASAP7_75t_R"

# netlist
text = open(f"{bad}/layout/netlist.v").read()
end = text.index("endmodule")
lines = [f" wire flat_delay_net{n};" for n in range(1, count + 1)]
for n in range(1, count + 1):
    driver = clock_net if n == 1 else f"flat_delay_net{n - 1}"
    lines.append(f" {cell} flat_delay{n} (.A({driver}),\n    .Y(flat_delay_net{n}));")
open(f"{bad}/layout/final.v", "w").write(text[:end] + "\n".join(lines) + "\n" + text[end:])

# parasitics
# the clock net ends at the first buffer, and each new net has 1 fF and 10 ohm
for corner in ("SS", "FF"):
    spef = open(f"{source}/parasitics/{corner}.spef").read()
    names = dict((name, key) for key, name in re.findall(r"(?m)^(\*\d+) (\S+)$", spef[: spef.index("*PORTS")]))
    if slice_name not in names or clock_net not in names:
        sys.exit(f"{corner}.spef names no {slice_name} or {clock_net}")
    pin = names[slice_name] + ":clk"
    start = spef.index(f"*D_NET {names[clock_net]} ")
    stop = spef.index("*END", start)
    section = spef[start:stop]
    if section.count(pin) < 2:
        sys.exit(f"{corner}.spef: net {clock_net} does not reach {pin}")
    section = section.replace(f"*I {pin} I *D vaslui_slice", f"*I flat_delay1:A I *D {cell}")
    section = section.replace(pin, "flat_delay1:A")
    added = []
    for n in range(1, count + 1):
        load = f"{pin} I *D vaslui_slice" if n == count else f"flat_delay{n + 1}:A I *D {cell}"
        load_node = pin if n == count else f"flat_delay{n + 1}:A"
        added.append(
            f"\n*D_NET flat_delay_net{n} 0.001\n*CONN\n*I flat_delay{n}:Y O *D {cell}\n*I {load}\n"
            f"*CAP\n1 flat_delay{n}:Y 0.0005\n2 {load_node} 0.0005\n"
            f"*RES\n1 flat_delay{n}:Y {load_node} 10\n*END\n"
        )
    open(f"{bad}/parasitics/{corner}.spef", "w").write(spef[:start] + section + spef[stop:] + "".join(added))
print(f"{count} x {cell} between {clock_net} and {slice_name}/clk in {bad}")
PY
rm -f "$bad_top/layout/netlist.v"
expect fail slice_clock_delay "^FAIL func SS: insertion [0-9.]+ ps over [0-9.]+ ps$;^FAIL func SS: skew [0-9.]+ ps over [0-9.]+ ps$;^FAIL func FF: hold slack -[0-9.]+ ps$" \
  env FLAT_BUILD="$work/delay" FLAT_RUNS="func:SS func:FF" TOP_SIGNOFF_DIR="$bad_top" "$here/run.sh"

# the slice's parasitics without the FF file
missing=$work/slice_missing
mkdir -p "$missing/layout" "$missing/parasitics"
ln -s "$slice_source/layout/final.v" "$missing/layout/final.v"
ln -s "$slice_source/parasitics/SS.spef" "$missing/parasitics/SS.spef"
expect fail missing_spef "^FAIL func FF: session exited 1: FLOW-CHECK FAILED: no input .*/parasitics/FF.spef$" \
  env FLAT_BUILD="$work/missing" FLAT_RUNS="func:FF" SLICE_SIGNOFF_DIR="$missing" "$here/run.sh"

# the slice's parasitics without its clock root net
unannotated=$work/slice_unannotated
mkdir -p "$unannotated/layout" "$unannotated/parasitics"
ln -s "$slice_source/layout/final.v" "$unannotated/layout/final.v"
python3 - "$slice_dir/parasitics/SS.spef" "$unannotated/parasitics/SS.spef" clknet_0_clk <<'PY' || exit 1
import re
import sys
source, target, net = sys.argv[1:4]
spef = open(source).read()
key = re.search(r"(?m)^(\*\d+) " + re.escape(net) + "$", spef).group(1)
start = spef.index(f"*D_NET {key} ")
stop = spef.index("*END", start) + len("*END\n")
open(target, "w").write(spef[:start] + spef[stop:])
print(f"D_NET of {net} removed in {target}")
PY
expect fail unannotated_spef "^FAIL func SS: session exited 1: FLOW-CHECK FAILED: [0-9]+ drivers with loads have no parasitics, such as .*clkbuf_0_clk/Y" \
  env FLAT_BUILD="$work/unannotated" FLAT_RUNS="func:SS" SLICE_SIGNOFF_DIR="$unannotated" "$here/run.sh"

# a slice netlist whose module has another name, so the top's slices link to nothing
unlinked=$work/slice_unlinked
mkdir -p "$unlinked/layout" "$unlinked/parasitics"
sed 's/^module vaslui_slice (/module vaslui_slice_old (/' "$slice_dir/layout/final.v" > "$unlinked/layout/final.v"
ln -s "$slice_source/parasitics/SS.spef" "$unlinked/parasitics/SS.spef"
expect fail unlinked_slice "^FAIL func SS: session exited 1: FLOW-CHECK FAILED: link of vaslui" \
  env FLAT_BUILD="$work/unlinked" FLAT_RUNS="func:SS" SLICE_SIGNOFF_DIR="$unlinked" "$here/run.sh"

exit $status
