#!/usr/bin/env bash
# the LEF match on copies of the standard grade's abstracts, sound and faulty
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
here=$root/tests/views
cd "$root"
export PYTHONDONTWRITEBYTECODE=1

work=${LEF_MATCH_BAD_BUILD:-build/lef_match_bad}
rm -rf "$work"
mkdir -p "$work/same" "$work/moved" "$work/size" "$work/order" "$work/unparsed" "$work/cut"
status=0
source "$root/tests/expect.sh" || exit 1

for level in vaslui_slice vaslui; do
  if [ ! -s "views/$level.lef" ]; then
    echo "FAIL no views/$level.lef"
    exit 1
  fi
done

# identical copies
cp views/vaslui_slice.lef views/vaslui.lef "$work/same/"
expect pass same "^PASS lef match vaslui_slice: ;^PASS lef match vaslui: ;^lef match: 2 passed, 0 failed$" \
  python3 "$here/lef_match.py" "$work/same/vaslui_slice.lef" "$work/same/vaslui.lef"

# edit NAME PYTHON: a copy of the slice's abstract, its lines changed by PYTHON
edit() {
  python3 - "views/vaslui_slice.lef" "$work/$1/vaslui_slice.lef" "$2" <<'PY' || exit 1
import sys
lines = open(sys.argv[1]).read().splitlines(keepends=True)
exec(sys.argv[3])
open(sys.argv[2], "w").write("".join(lines))
PY
}

# the first rectangle of pin bist_done two tracks east
edit moved "
start = lines.index('  PIN bist_done\n')
index = next(i for i in range(start, len(lines)) if lines[i].split()[:1] == ['RECT'])
words = lines[index].split()
words[1], words[3] = (f'{float(words[n]) + 0.144:.3f}' for n in (1, 3))
lines[index] = '        ' + ' '.join(words) + '\n'"
expect fail moved_pin "^FAIL lef match vaslui_slice: .*, 2 differences$;pin bist_done: shape M3 110.448 0 110.466 0.038 only in .*moved;pin bist_done: shape M3 110.304 0 110.322 0.038 only in views/vaslui_slice.lef" \
  python3 "$here/lef_match.py" "$work/moved/vaslui_slice.lef"

# the outline one row higher
edit size "
index = next(i for i, line in enumerate(lines) if line.startswith('  SIZE '))
lines[index] = '  SIZE 141.102 BY 123.66 ;\n'"
expect fail size "^  SIZE: 141.102 123.66 in .*, 141.102 122.58 in views/vaslui_slice.lef" \
  python3 "$here/lef_match.py" "$work/size/vaslui_slice.lef"

# the first two pins swapped
edit order "
first = lines.index('  PIN bist_done\n')
second = lines.index('  PIN bist_fail[0]\n')
third = lines.index('  PIN bist_fail[1]\n')
lines[first:third] = lines[second:third] + lines[first:second]"
expect fail pin_order "^  pin order: pin 1 of those in both is bist_fail\[0\] in .*, bist_done in views/vaslui_slice.lef" \
  python3 "$here/lef_match.py" "$work/order/vaslui_slice.lef"

# a statement that the check does not read
edit unparsed "
index = lines.index('    USE SIGNAL ;\n')
lines.insert(index + 1, '    ANTENNAGATEAREA 0.012 ;\n')"
expect fail unparsed "^FAIL lef match: .*/unparsed/vaslui_slice.lef:[0-9]+: unparsed line 'ANTENNAGATEAREA 0.012" \
  python3 "$here/lef_match.py" "$work/unparsed/vaslui_slice.lef"

# a copy cut short, and no file at all
head -n 1000 views/vaslui_slice.lef > "$work/cut/vaslui_slice.lef"
expect fail cut "^FAIL lef match: .*/cut/vaslui_slice.lef: ends inside (pin|port|macro), without END LIBRARY" \
  python3 "$here/lef_match.py" "$work/cut/vaslui_slice.lef"
expect fail missing "^FAIL lef match: no file .*/none/vaslui_slice.lef$;^lef match: 0 passed, 1 failed$" \
  python3 "$here/lef_match.py" "$work/none/vaslui_slice.lef"

if [ $status -eq 0 ]; then
  echo "PASS lef match bad inputs"
else
  echo "FAIL lef match bad inputs"
fi
exit $status
