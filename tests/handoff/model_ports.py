#!/usr/bin/env python3
import argparse
import re
import sys


def wrapper(args):
    text = open(args.netlist).read()
    match = re.search(r"(?s)\bmodule\s+" + re.escape(args.level) + r"\s*\((.*?)\);(.*?)\bendmodule", text)
    if match is None:
        sys.exit(f"FAIL {args.netlist} has no module {args.level}")
    ports = [name.strip() for name in match.group(1).split(",") if name.strip()]
    declared = dict((name, (direction, width or ""))
                    for direction, width, name in re.findall(
                        r"(?m)^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;", match.group(2)))
    missing = [port for port in ports if port not in declared]
    if missing:
        sys.exit(f"FAIL {args.netlist}: ports without a declaration: {' '.join(missing[:5])}")
    lines = [f"module {args.level}_wrapper ({', '.join(ports)});"]
    lines += [f"  {declared[port][0]} {declared[port][1]}{port};" for port in ports]
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    lines += [f"  {args.level} u_model (\n    {connections});", "endmodule", ""]
    open(args.output, "w").write("\n".join(lines))
    print(f"{len(ports)} ports in {args.output}")


# a port budget counts from the clock at its reference pin; the model's arcs
# count from the clock at the level's clock port
REFERENCE = re.compile(r"\s*-reference_pin \[get_pins \{([^}]*)\}\]")


def constraints(args):
    arrivals = {}
    for line in open(args.references):
        name, early, late = line.split()
        arrivals[name] = (float(early), float(late))
    kept = []
    shifted = 0
    for line in open(args.sdc):
        line = line.rstrip("\n")
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        # the model holds the derates and the inner pins already
        if line.startswith(("set_timing_derate", "current_design")) or re.search(r"get_(pins|cells|nets)", REFERENCE.sub("", line)):
            continue
        found = REFERENCE.search(line)
        if found:
            if found.group(1) not in arrivals:
                sys.exit(f"FAIL no arrival of reference pin {found.group(1)}")
            early, late = arrivals[found.group(1)]
            words = REFERENCE.sub("", line).split()
            arrival = late if "-max" in words else early
            if args.at_port:
                arrival = 0.0
            words[1] = f"{float(words[1]) + arrival:.4f}"
            line = " ".join(words)
            shifted += 1
        kept.append(line)
    open(args.output, "w").write("\n".join(kept) + "\n")
    print(f"{len(kept)} constraints in {args.output}, {shifted} port delays moved to the clock port")


def slacks(path):
    found = {}
    for line in open(path):
        name, setup, hold = line.split()
        found[name] = (float(setup), float(hold))
    return found


def compare(args):
    netlist = slacks(args.netlist)
    model = slacks(args.model)
    table = []
    problems = []
    for index, check in enumerate(("setup", "hold")):
        timed = [(values[index], name) for name, values in netlist.items() if abs(values[index]) < 1e6]
        for slack, name in sorted(timed)[: args.count]:
            other = model.get(name, (float("inf"), float("inf")))[index]
            gap = other - slack
            verdict = "pass" if abs(gap) <= args.margin else "FAIL"
            table.append(f"{check:6} {name:24} {slack:10.2f} {other:10.2f} {gap:8.2f}  {verdict}")
            if verdict == "FAIL":
                problems.append(f"FAIL {check} slack of {name}: netlist {slack:.2f} ps, model {other:.2f} ps")
        if not timed:
            problems.append(f"FAIL no port has a {check} slack in the netlist")
    print(f"{'check':6} {'port':24} {'netlist':>10} {'model':>10} {'gap':>8}  verdict (margin {args.margin} ps)")
    print("\n".join(table))
    for problem in problems:
        print(problem)
    print(f"model check: {len(table) - len(problems)} passed, {len(problems)} failed")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("wrapper")
    one.add_argument("netlist")
    one.add_argument("level")
    one.add_argument("output")
    one.set_defaults(run=wrapper)
    two = commands.add_parser("constraints")
    two.add_argument("sdc")
    two.add_argument("references")
    two.add_argument("output")
    two.add_argument("--at-port", action="store_true", help="take the budgets as if they counted from the clock port")
    two.set_defaults(run=constraints)
    three = commands.add_parser("compare")
    three.add_argument("netlist")
    three.add_argument("model")
    three.add_argument("--margin", type=float, default=5.0)
    three.add_argument("--count", type=int, default=8)
    three.set_defaults(run=compare)
    args = parser.parse_args()
    try:
        sys.exit(args.run(args))
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {error}")


if __name__ == "__main__":
    main()
