#!/usr/bin/env bash
# the patched testbench, model and cases on the released RTL. The slice bench
# must fail, and on pixels that the output clamp of 4 to 1019 alone changes.
# A design description given as the argument supplies the RTL instead, so
# that designs/vaslui_slice_codes.json, the patched RTL, must fail the check.
set -uo pipefail
cd "$(dirname "$0")/../.."
released=${1:-designs/vaslui_slice.json}

work=build/codes/unpatched
rm -rf "$work"
mkdir -p "$work"

# the released RTL of designs/vaslui_slice.json, the rest of the patched copy
python3 - "$work" "$released" <<'EOF' || exit 2
import json, sys
work, released = sys.argv[1:]
design = json.load(open("designs/vaslui_slice_codes.json"))
design["files"] = json.load(open(released))["files"]
json.dump(design, open(f"{work}/vaslui_slice.json", "w"), indent=2)
EOF
sed "s|^design = .*|design = \"$work/vaslui_slice.json\"|" signoff/vaslui_slice_codes.toml > "$work/vaslui_slice_unpatched.toml"

signoff run "$work/vaslui_slice_unpatched.toml" --only bench -j 4 --out "$work/so" > "$work/signoff.log" 2>&1
code=$?
tail -n 3 "$work/signoff.log"

python3 - "$work" "$code" <<'EOF'
import json, pathlib, re, sys
work, code = pathlib.Path(sys.argv[1]), int(sys.argv[2])
report = work / "so/report.json"
if not report.exists():
    print(f"unpatched: FAIL no report from the bench run (signoff exit {code})")
    sys.exit(2)
bench = json.load(open(report))["checks"].get("bench", {})
runs = [item for item in bench.get("items", []) if item["name"].startswith("run/")]
failed = [item["name"][4:] for item in runs if item["status"] != "pass"]
print(f"unpatched: signoff exit {code}, bench {bench.get('status')}, {len(failed)} of {len(runs)} runs failed: {', '.join(failed)}")

# every pixel that differs must differ by the output clamp alone
bad = []
pixels = 0
for name in failed:
    log = work / f"so/bench/run.{name}.log"
    lines = [line for line in log.read_text().splitlines() if line.startswith("BENCH FAIL quad ")] if log.exists() else []
    for line in lines:
        for got, expected in re.findall(r"ph\d=(\d+)/(\d+)", line):
            pixels += 1
            if int(expected) != min(max(int(got), 4), 1019) or int(got) == int(expected):
                bad.append(line)
    if lines:
        print(f"{name}: {lines[0]}")
    else:
        bad.append(f"{name} failed with no quad mismatch")

if code != 1 or bench.get("status") != "fail" or "test=workload" not in failed:
    sys.exit("unpatched: FAIL the released RTL passed the patched bench, or the run did not end in a bench failure")
if bad:
    print("\n".join(bad[:10]))
    sys.exit("unpatched: FAIL a run failed for another reason than the output clamp")
print(f"unpatched: PASS the bench fails on the released RTL, {pixels} pixels reported, each one the clamp's")
EOF
