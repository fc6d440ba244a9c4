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
        # the model's delay arcs are written without the derates, as the
        # level's own timing sees them, so only the level-wide derates are kept
        if line.startswith("current_design") or re.search(r"get_(pins|cells|nets|lib_cells)", REFERENCE.sub("", line)):
            continue
        found = REFERENCE.search(line)
        if found:
            if found.group(1) not in arrivals:
                sys.exit(f"FAIL no arrival of reference pin {found.group(1)}")
            early, late = arrivals[found.group(1)]
            words = REFERENCE.sub("", line).split()
            # an input is launched by the late clock in a setup check and the
            # early one in a hold check; an output is captured the other way
            if words[0] == "set_input_delay":
                shift = late if "-max" in words else early
            else:
                shift = -early if "-max" in words else -late
            if args.at_port:
                shift = 0.0
            words[1] = f"{float(words[1]) + shift:.4f}"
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


def statements(path):
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip()]


def clock_ports(path):
    ports = set()
    for line in statements(path):
        if line.startswith("create_clock"):
            found = re.search(r"\[get_ports \{([^}]*)\}\]", line)
            if found is None:
                raise ValueError(f"a clock without a port in {path}: {line}")
            ports.update(found.group(1).split())
    return ports


def unlatched_ports(path):
    ports = set()
    for line in statements(path):
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line and "-from" in line:
            origin = line.split("-from", 1)[1].split(" -to ", 1)[0]
            for found in re.findall(r"\[get_ports \{([^}]*)\}\]", origin):
                ports.update(found.split())
    return ports


def compare(args):
    netlist = slacks(args.netlist)
    model = slacks(args.model)
    if args.clocks:
        # a clock port's slack in the netlist is that of every inner path,
        # which the model does not hold, so clock ports are compared through
        # their arcs to the data ports
        clocks = clock_ports(args.clocks)
        if not clocks:
            raise ValueError(f"no clock port in {args.clocks}")
        print(f"clock ports, compared through the data ports' arcs: {' '.join(sorted(clocks))}")
        # a bound without clock latency can't be written against arcs that
        # count from the clock port
        unlatched = unlatched_ports(args.clocks)
        if unlatched:
            print(f"left out, bounded by a max delay without clock latency: {' '.join(sorted(unlatched))}")
        for name in clocks | unlatched:
            netlist.pop(name, None)
    table = []
    problems = []
    compared = 0
    largest = (0.0, "", "")
    for index, check in enumerate(("setup", "hold")):
        timed = sorted((values[index], name) for name, values in netlist.items() if abs(values[index]) < 1e6)
        if not timed:
            problems.append(f"FAIL no port has a {check} slack in the netlist")
        for rank, (slack, name) in enumerate(timed):
            other = model.get(name, (float("inf"), float("inf")))[index]
            gap = other - slack
            compared += 1
            verdict = "pass" if abs(gap) <= args.margin else "FAIL"
            if not abs(gap) <= abs(largest[0]):
                largest = (gap, check, name)
            if rank < args.count:
                table.append(f"{check:6} {name:24} {slack:10.2f} {other:10.2f} {gap:8.2f}  {verdict}")
            if verdict == "FAIL":
                problems.append(f"FAIL {check} slack of {name}: netlist {slack:.2f} ps, model {other:.2f} ps")
    print(f"{'check':6} {'port':24} {'netlist':>10} {'model':>10} {'gap':>8}  verdict (margin {args.margin} ps)")
    print("\n".join(table))
    print(f"largest gap over {compared} port checks: {largest[0]:.2f} ps, {largest[1]} of {largest[2]}")
    for problem in problems:
        print(problem)
    print(f"model check: {compared - len(problems)} passed, {len(problems)} failed")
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
    three.add_argument("--clocks", help="constraints whose create_clock ports are left out")
    three.set_defaults(run=compare)
    args = parser.parse_args()
    try:
        sys.exit(args.run(args))
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {error}")


if __name__ == "__main__":
    main()
