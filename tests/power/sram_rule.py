#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from grades import grade_periods  # noqa: E402

# 2.5 mW at one access a cycle of the standard grade. That is an energy per
# access, so at a shorter period the rule rises in proportion.
RULE_MW = 2.5
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PROBE = re.compile(
    r"^SRAM_ACCESS (\S+) (\S+) cycles (\d+) reads (\d+) writes (\d+) unknown (\d+) "
    r"read_pulses (\d+) write_pulses (\d+) first_read (-?\d+) last_read (-?\d+) "
    r"window_cycles (\d+) window_reads (\d+) window_writes (\d+)$")


class Broken(Exception):
    pass


def load_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Broken(f"cannot read {path}: {error}")


def power_section(path):
    config = load_toml(path)
    power = dict(config.get("power", {}))

    # an included file can also set the window, so its [power] counts too
    include = config.get("include")
    if include is not None:
        if not isinstance(include, str):
            raise Broken(f"{path}: include is not one file name")
        for key, value in load_toml(include).get("power", {}).items():
            power.setdefault(key, value)

    if ("from_ns" in power) != ("to_ns" in power):
        raise Broken(f"{path} sets only one end of the [power] window")
    return power


def figure(lines, name, path):
    values = [line.split()[2] for line in lines if line.startswith("FIGURE ") and len(line.split()) == 3
              and line.split()[1] == name]
    if len(values) != 1:
        raise Broken(f"{path} prints FIGURE {name} {len(values)} times, once expected")
    try:
        return float(values[0])
    except ValueError:
        raise Broken(f"{path}: FIGURE {name} {values[0]!r} is not a number")


def power_window(config, log):
    """the window in ns that the power check takes, or None for the whole run"""
    power = power_section(config)
    if "from_ns" not in power:
        return None
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        raise Broken(f"cannot read {log}: {error}")
    ends = []
    for key in ("from_ns", "to_ns"):
        value = power[key]
        if isinstance(value, str):
            ends.append(figure(lines, value, log))
        elif isinstance(value, (int, float)) and not isinstance(value, bool):
            ends.append(float(value))
        else:
            raise Broken(f"{config}: [power] {key} is neither a time nor a FIGURE name")
    if not ends[0] < ends[1]:
        raise Broken(f"{config}: the power window from {ends[0]} to {ends[1]} ns is empty")
    return tuple(ends)


def workload_plusargs(path):
    workload = power_section(path).get("workload")
    if not isinstance(workload, str) or not workload.strip():
        raise Broken(f"{path} names no [power] workload")
    words = re.split(r"[\s,]+", workload.strip())
    return " ".join(word if word.startswith("+") else "+" + word for word in words)


def read_probes(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Broken(f"cannot read {path}: {error}")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise Broken(f"{path}: the bench did not pass")
    probes = {}
    for line in lines:
        if not line.startswith("SRAM_ACCESS"):
            continue
        match = PROBE.match(line)
        if not match:
            raise Broken(f"{path}: unparsed probe line: {line}")
        path_name, macro = match.group(1), match.group(2)
        (cycles, reads, writes, unknown, read_pulses, write_pulses, first_read, last_read,
         window_cycles, window_reads, window_writes) = map(int, match.groups()[2:])

        # vaslui_slice_tb.dut.u_lb0.u_sram_probe is the probe beside u_lb0.u_ram
        parts = path_name.split(".")
        if len(parts) < 4 or parts[-1] != "u_sram_probe":
            raise Broken(f"{path}: unexpected probe path {path_name}")
        instance = ".".join(parts[2:-1] + ["u_ram"])

        # the gated clock at the macro must pulse once for every access counted at its enables
        if macro == "fakeram_256x64":
            pulses_match = read_pulses == reads + writes and write_pulses == 0
        elif macro == "fakeregfile_128x64":
            pulses_match = read_pulses == reads and write_pulses == writes
        else:
            raise Broken(f"{path}: probe of unknown macro {macro}")
        if not pulses_match:
            raise Broken(f"{path}: {instance} counted {reads} reads and {writes} writes at its enables "
                         f"but {read_pulses} and {write_pulses} gated clock edges")
        if cycles == 0:
            raise Broken(f"{path}: {instance} saw no clock cycle")
        if instance in probes:
            raise Broken(f"{path}: {instance} probed twice")
        probes[instance] = dict(macro=macro, cycles=cycles, reads=reads, writes=writes, unknown=unknown,
                                read_span=last_read - first_read + 1 if reads else 0,
                                window_cycles=window_cycles, window_reads=window_reads, window_writes=window_writes)
    if not probes:
        raise Broken(f"{path}: no probe line")
    if len({(probe["cycles"], probe["window_cycles"]) for probe in probes.values()}) != 1:
        raise Broken(f"{path}: probes disagree on the number of cycles")
    return probes


def read_report(path, macros):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Broken(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Broken(f"{path}: header is not {' '.join(COLUMNS)}")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Broken(f"{path} line {number}: {len(fields)} fields")
        if fields[1] not in macros:
            continue
        try:
            total_w = float(fields[5])
        except ValueError:
            raise Broken(f"{path} line {number}: total_w {fields[5]!r} is not a number")
        if not math.isfinite(total_w) or total_w < 0:
            raise Broken(f"{path} line {number}: total_w {fields[5]}")
        power[fields[0]] = (fields[1], total_w * 1000.0)
    return power


def workload_cycles(figures_path, design_path):
    try:
        figures = json.load(open(figures_path))["figures"]
        workload_ns = float(figures["workload_ns"])
        period_ns = float(json.load(open(design_path))["clocks"][0]["period_ns"])
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise Broken(f"cannot read workload_ns from {figures_path} or the clock from {design_path}: {error!r}")
    return workload_ns / period_ns, period_ns


def rule_per_access(grade, period_ns, design_path):
    try:
        periods = grade_periods(ROOT / "constraints" / "grades.tcl")
    except (OSError, SystemExit) as error:
        raise Broken(f"cannot read the periods of constraints/grades.tcl: {error}")
    if grade not in periods:
        raise Broken(f"constraints/grades.tcl has no grade {grade}")
    if abs(period_ns * 1000.0 - periods[grade]) > 1e-6:
        raise Broken(f"{design_path} runs clk at {period_ns} ns, and constraints/grades.tcl gives {periods[grade]} ps "
                     f"for grade {grade}")
    rule_mw = RULE_MW * periods["standard"] / periods[grade]
    line = f"rule: {RULE_MW} mW at one access a cycle of {periods['standard']} ps"
    if grade != "standard":
        line += f", so {rule_mw:.3f} mW at {periods[grade]} ps"
    print(f"{line} (grade {grade})")
    return rule_mw


def compare(args):
    window = power_window(args.config, args.log)
    probes = read_probes(args.log)
    macros = sorted({probe["macro"] for probe in probes.values()})
    report = read_report(args.report, macros)

    missing = sorted(set(probes) - set(report))
    unprobed = sorted(set(report) - set(probes))
    if missing:
        raise Broken(f"{args.report} has no line for {', '.join(missing)}")
    if unprobed:
        raise Broken(f"{args.report} has macros that the run did not probe: {', '.join(unprobed)}")
    for instance, probe in probes.items():
        if report[instance][0] != probe["macro"]:
            raise Broken(f"{instance} is {report[instance][0]} in the report and {probe['macro']} in the run")

    # with a window the rates are those of its edges, which the probes counted with the run's own bounds
    power_cycles, period_ns = workload_cycles(args.figures, args.design)
    first = next(iter(probes.values()))
    if window is None:
        cycles = first["cycles"]
        for probe in probes.values():
            probe["counted"] = (probe["reads"], probe["writes"])
        span = "the whole run"
    else:
        cycles = first["window_cycles"]
        edges = (window[1] - window[0]) / period_ns
        if cycles == 0 or abs(cycles - edges) > 1.0:
            raise Broken(f"{args.log}: the probes counted {cycles} edges in the window from {window[0]} to "
                         f"{window[1]} ns, which holds {edges:.1f} cycles of {period_ns} ns")
        for probe in probes.values():
            probe["counted"] = (probe["window_reads"], probe["window_writes"])
        span = f"the window from {window[0]:.3f} to {window[1]:.3f} ns"

    # the power run must span the same cycles as the probed run
    if abs(power_cycles - cycles) > 0.01 * cycles:
        raise Broken(f"the power run spans {power_cycles:.0f} cycles of {period_ns} ns, the probed run {cycles}")
    access_mw = rule_per_access(args.grade, period_ns, args.design)

    print(f"workload: {cycles} cycles probed over {span}, {power_cycles:.0f} in the power run")
    print()
    header = ("instance", "macro", "reads/cycle", "writes/cycle", "rule mW", "sign-off mW", "shortfall mW")
    print("%-22s %-20s %11s %12s %8s %11s %12s" % header)
    shortfall = {macro: 0.0 for macro in macros}
    failed = []
    for instance in sorted(probes):
        probe = probes[instance]
        read_rate = probe["counted"][0] / cycles
        write_rate = probe["counted"][1] / cycles
        rule_mw = access_mw * (read_rate + write_rate)
        signoff_mw = report[instance][1]
        short = max(0.0, rule_mw - signoff_mw)
        shortfall[probe["macro"]] = max(shortfall[probe["macro"]], short)
        if signoff_mw < rule_mw:
            failed.append(instance)
        print("%-22s %-20s %11.4f %12.4f %8.3f %11.3f %12.3f"
              % (instance, probe["macro"], read_rate, write_rate, rule_mw, signoff_mw, short))
    print()

    # round up, so that the added power never leaves an instance just short
    for macro in macros:
        print(f"[power] macro_mw.{macro} = {math.ceil(shortfall[macro] * 1000.0) / 1000.0:.3f}")
    # reads from the first to the last show how close the rows come to the issue rate
    for macro in macros:
        rates = [probe["reads"] / probe["read_span"] for probe in probes.values()
                 if probe["macro"] == macro and probe["read_span"]]
        if rates:
            print(f"{macro}: {min(rates):.4f} to {max(rates):.4f} reads a cycle between the first and last read")
    unknown = sum(probe["unknown"] for probe in probes.values())
    if unknown:
        print(f"note: {unknown} probe samples had an unknown enable and were not counted as accesses")
    print()
    if failed:
        print(f"FAIL sram rule: {len(failed)} of {len(probes)} macros below the rule ({', '.join(failed)})")
        return 1
    print(f"PASS sram rule: {len(probes)} macros at or above the rule")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    plusargs = commands.add_parser("plusargs")
    plusargs.add_argument("config")
    window = commands.add_parser("window")
    window.add_argument("config")
    window.add_argument("log")
    check = commands.add_parser("compare")
    for name in ("log", "report", "figures", "config", "design"):
        check.add_argument("--" + name, required=True)
    check.add_argument("--grade", default=os.environ.get("GRADE") or "standard")
    args = parser.parse_args()
    try:
        if args.command == "plusargs":
            print(workload_plusargs(args.config))
            return 0
        if args.command == "window":
            ends = power_window(args.config, args.log)
            print("none" if ends is None else f"+sram_from_ns={ends[0]} +sram_to_ns={ends[1]}")
            return 0
        return compare(args)
    except Broken as error:
        print(f"FAIL sram rule: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
