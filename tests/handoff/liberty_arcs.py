#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            break
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            yield ("string", quoted)
        elif mark is not None:
            yield ("mark", mark)
        else:
            yield ("word", word)
    if text[position:].strip():
        raise ValueError(f"unreadable Liberty near: {text[position:position + 60]!r}")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


def parse(path):
    stream = list(tokens(open(path).read()))
    index = 0

    def take():
        nonlocal index
        item = stream[index]
        index += 1
        return item

    def body(group):
        while True:
            kind, name = take()
            if kind == "mark" and name == "}":
                return
            kind, mark = take()
            if mark == ":":
                values = []
                while True:
                    kind, value = take()
                    if kind == "mark" and value == ";":
                        break
                    values.append(value)
                group.attributes[name] = " ".join(values)
            elif mark == "(":
                args = []
                while True:
                    kind, value = take()
                    if kind == "mark" and value == ")":
                        break
                    if kind != "mark":
                        args.append(value)
                kind, after = take()
                if after == "{":
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.complex.setdefault(name, []).append(args)
                else:
                    index -= 1
            else:
                raise ValueError(f"{path}: unexpected {mark!r} after {name!r}")

    kind, name = take()
    take()
    args = []
    while True:
        kind, value = take()
        if value == ")":
            break
        args.append(value)
    take()
    library = Group(name, args)
    body(library)
    return library


def numbers(args):
    found = []
    for arg in args:
        found.extend(float(value) for value in arg.replace(",", " ").split())
    return found


def arcs(path):
    library = parse(path)
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not one")
    found = {}
    pins = {}
    members = []
    for group in cells[0].groups:
        if group.kind == "bus":
            members.extend(member for member in group.groups if member.kind == "pin")
        elif group.kind == "pin":
            members.append(group)
    for pin in members:
        name = pin.args[0]
        pins[name] = pin.attributes.get("direction", "")
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            key = (name, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("timing_sense", ""), timing.attributes.get("sdf_cond", ""))
            tables = found.setdefault(key, {})
            for table in timing.groups:
                values = table.complex.get("values")
                if values:
                    tables[table.kind] = numbers(values[0])
    return pins, found


def describe(key):
    pin, related, kind, sense, condition = key
    text = f"{related} -> {pin} {kind}"
    if sense:
        text += f" {sense}"
    if condition:
        text += f" ({condition})"
    return text


def compare(args):
    pins_a, arcs_a = arcs(args.first)
    pins_b, arcs_b = arcs(args.second)
    problems = []
    if not args.subset and set(arcs_a) != set(arcs_b):
        for key in sorted(set(arcs_a) - set(arcs_b)):
            problems.append(f"only in {args.first}: {describe(key)}")
    for key in sorted(set(arcs_b) - set(arcs_a)):
        if not args.subset:
            problems.append(f"only in {args.second}: {describe(key)}")
    worst = (0.0, "")
    for key in sorted(set(arcs_a) & set(arcs_b)):
        for table, values in arcs_a[key].items():
            other = arcs_b[key].get(table)
            if other is None or len(other) != len(values):
                problems.append(f"{describe(key)} {table}: tables differ in shape")
                continue
            for a, b in zip(values, other):
                gap = abs(a - b)
                if gap > args.ps and gap > args.pct / 100 * max(abs(a), abs(b)):
                    problems.append(f"{describe(key)} {table}: {a} against {b}")
                    break
                if gap > worst[0]:
                    worst = (gap, f"{describe(key)} {table}")
    common = len(set(arcs_a) & set(arcs_b))
    print(f"{common} arcs in both, largest gap {worst[0]:.3f} ps ({worst[1] or 'none'})")
    for problem in problems:
        print("DIFFERENT", problem)
    return 1 if problems else 0


def show(args):
    pins, found = arcs(args.liberty)
    names = args.pins or sorted(pins)
    for name in names:
        kinds = sorted({f"{key[2]}/{key[1]}" for key in found if key[0] == name})
        print(f"{name} {pins.get(name, 'missing')} {' '.join(kinds) or 'no arcs'}")
    return 0 if all(name in pins for name in names) else 1


def scale(args):
    text = open(args.liberty).read()
    pin_start = text.find(f'pin("{args.pin}")')
    if pin_start < 0:
        sys.exit(f"{args.liberty} has no pin {args.pin}")
    at = pin_start
    while True:
        at = text.find(f"timing_type : {args.type};", at + 1)
        if at < 0 or text.rfind("pin(", 0, at) != pin_start:
            sys.exit(f"pin {args.pin} has no {args.type} arc")
        if not args.related or f'related_pin : "{args.related}";' in text[text.rfind("timing()", 0, at):at]:
            break
    start = text.rfind("timing()", 0, at)
    depth = 0
    stop = text.index("{", start)
    while True:
        if text[stop] == "{":
            depth += 1
        elif text[stop] == "}":
            depth -= 1
            if depth == 0:
                break
        stop += 1

    def scaled(match):
        values = [f"{float(value) * args.factor:.6g}" for value in match.group(1).split(",")]
        return '"' + ",".join(values) + '"'

    arc = re.sub(r'"(-?[0-9.eE+-]+(?:,-?[0-9.eE+-]+)*)"', scaled, text[start:stop])
    open(args.output, "w").write(text[:start] + arc + text[stop:])
    print(f"{args.pin} {args.type} arc scaled by {args.factor} in {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("compare")
    one.add_argument("first")
    one.add_argument("second")
    one.add_argument("--pct", type=float, default=1.0)
    one.add_argument("--ps", type=float, default=0.5)
    one.add_argument("--subset", action="store_true", help="the second may have arcs that the first lacks")
    one.set_defaults(run=compare)
    two = commands.add_parser("show")
    two.add_argument("liberty")
    two.add_argument("pins", nargs="*")
    two.set_defaults(run=show)
    three = commands.add_parser("scale")
    three.add_argument("liberty")
    three.add_argument("output")
    three.add_argument("pin")
    three.add_argument("type")
    three.add_argument("factor", type=float)
    three.add_argument("--related", default="")
    three.set_defaults(run=scale)
    args = parser.parse_args()
    try:
        sys.exit(args.run(args))
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"FAIL {error}")


if __name__ == "__main__":
    main()
