#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import module_as_model, pin_bits, read_models, read_netlists


class ChainError(Exception):
    pass


def simulation_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


class Level:
    def __init__(self, module, models):
        self.module = module
        self.models = models
        self.drivers = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.drivers[bit] = ("port", bit, None)
        for instance in module.instances.values():
            model = self.model(instance)
            for pin, nets in instance.pins.items():
                bits = pin_bits(model, pin)
                if not nets:
                    continue
                if len(bits) != len(nets):
                    raise ChainError(f"{instance.name}: pin {pin} has {len(nets)} bits, the model {len(bits)}")
                for pin_bit, net in zip(bits, nets):
                    if model.directions.get(pin) == "output":
                        self.drivers[net] = ("cell", instance, pin_bit)
        for left, right in module.assigns:
            for net, source in zip(left, right):
                self.drivers[net] = ("assign", source, None)

    def model(self, instance):
        model = self.models.get(instance.cell) or self.models.get(simulation_name(instance.cell))
        if model is None:
            raise ChainError(f"no model of {instance.cell} ({instance.name})")
        return model

    def scan_flops(self):
        return {name for name, instance in self.module.instances.items() if self.model(instance).kind == "scan_flop"}

    def pin(self, instance, pin):
        nets = instance.pins.get(pin)
        if not nets or len(nets) != 1:
            raise ChainError(f"{instance.name}: pin {pin} is not connected to one net")
        return nets[0]

    # walk from a net back to the input port it comes from, through buffers,
    # inverters, scan flops and the chains of placed blocks
    def trace(self, net, blocks, through_flops):
        flops = []
        segments = []
        inversions = 0
        seen = set()
        while True:
            if net.startswith("'"):
                raise ChainError(f"the chain is tied to the constant {net[1:]} after {len(flops)} flops")
            if net in seen:
                raise ChainError(f"the chain closes a loop at {net}")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                raise ChainError(f"net {net} has no driver, after {len(flops)} flops")
            kind, source, pin = driver
            if kind == "port":
                return source, flops, segments, inversions
            if kind == "assign":
                net = source
                continue
            model = self.model(source)
            if model.kind == "buffer":
                net = self.pin(source, "A")
            elif model.kind == "inverter":
                inversions += 1
                net = self.pin(source, "A")
            elif model.kind == "scan_flop" and through_flops and pin in ("Q", "QN"):
                if model.negative_edge:
                    raise ChainError(f"{source.name} is a negative-edge flop")
                flops.append(source.name)
                inversions += pin == "QN"
                net = self.pin(source, "SI")
            elif model.kind == "block" and through_flops and source.cell in blocks and pin.startswith("scan_out"):
                chain = blocks[source.cell].get(pin)
                if chain is None:
                    raise ChainError(f"{source.name} has no chain behind {pin}")
                segments.append((source.name, len(chain["flops"])))
                inversions += chain["inversions"]
                net = self.pin(source, chain["head"])
            else:
                raise ChainError(f"the chain passes {source.cell} {source.name} at pin {pin}")


def trace_level(level, blocks, chain_index):
    module = level.module
    chains = {}
    errors = []
    for port, direction in module.ports.items():
        if direction != "output" or not port.startswith("scan_out"):
            continue
        for bit in module.bits(port):
            try:
                head, flops, segments, inversions = level.trace(bit, blocks, True)
            except ChainError as error:
                errors.append(f"{module.name} {bit}: {error}")
                continue
            expected_head = bit.replace("scan_out", "scan_in")
            if head != expected_head:
                errors.append(f"{module.name} {bit}: the chain starts at {head}, not {expected_head}")
            index = chain_index(bit)
            chains[bit] = {"head": head, "flops": flops, "segments": segments,
                           "inversions": inversions % 2, "index": index}
    return chains, errors


def check_coverage(level, chains):
    errors = []
    members = {}
    for tail, chain in chains.items():
        for flop in chain["flops"]:
            if flop in members:
                errors.append(f"{level.module.name}: {flop} is on {members[flop]} and {tail}")
            members[flop] = tail
    off_chain = sorted(level.scan_flops() - set(members))
    if off_chain:
        shown = ", ".join(off_chain[:5])
        errors.append(f"{level.module.name}: {len(off_chain)} scan flops on no chain ({shown})")
    return errors


def check_scan_enable(level):
    errors = []
    checked = 0
    for instance in level.module.instances.values():
        model = level.model(instance)
        if "SE" not in model.directions and not (model.kind == "block" and "scan_en" in model.directions):
            continue
        pin = "SE" if "SE" in model.directions else "scan_en"
        try:
            head, _, _, inversions = level.trace(level.pin(instance, pin), {}, False)
        except ChainError as error:
            errors.append(f"{level.module.name}: {pin} of {instance.name}: {error}")
            continue
        if head != "scan_en" or inversions % 2:
            errors.append(f"{level.module.name}: {pin} of {instance.name} comes from {head}, inverted {inversions}")
        checked += 1
    return errors, checked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--members")
    args = parser.parse_args()

    modules = read_netlists(args.netlist)
    models = read_models(args.model)
    for name, module in modules.items():
        models[name] = module_as_model(module)

    def chain_index(bit):
        match = re.search(r"\[(\d+)\]$", bit)
        return int(match.group(1)) if match else 0

    # blocks first, so that the top can pass through their chains
    order = [name for name in modules if name != args.top] + [args.top]
    blocks = {}
    errors = []
    for name in order:
        try:
            level = Level(modules[name], models)
        except ChainError as error:
            errors.append(f"{name}: {error}")
            continue
        chains, found = trace_level(level, blocks, chain_index)
        errors += found
        errors += check_coverage(level, chains)
        found, checked = check_scan_enable(level)
        errors += found
        blocks[name] = chains
        print(f"{name}: {len(level.scan_flops())} scan flops, {checked} scan enables from scan_en")
        for tail, chain in sorted(chains.items(), key=lambda item: item[1]["index"]):
            length = len(chain["flops"]) + sum(count for _, count in chain["segments"])
            parts = [f"{len(chain['flops'])} in {name}"] + [f"{count} in {inst}" for inst, count in chain["segments"]]
            chain["length"] = length
            polarity = "inverted" if chain["inversions"] else "not inverted"
            print(f"chain {chain['head']} to {tail}: {length} flops ({', '.join(parts)}), {polarity}")

    top_chains = blocks.get(args.top, {})
    if args.top in modules:
        for port, direction in modules[args.top].ports.items():
            if direction == "output" and port.startswith("scan_out"):
                for bit in modules[args.top].bits(port):
                    if bit not in top_chains:
                        errors.append(f"{args.top}: no chain traced to {bit}")
        # chain n runs through slice n
        placed = [i for i in modules[args.top].instances.values() if i.cell in blocks]
        for tail, chain in top_chains.items():
            passed = [instance for instance, _ in chain["segments"]]
            expected = [f"u_slice{chain['index']}"] if placed else []
            if passed != expected:
                errors.append(f"{args.top}: chain {tail} passes {passed or 'no block'}, not {expected}")
    else:
        errors.append(f"no module {args.top} in the netlists")

    with open(args.plusargs, "w") as handle:
        for tail, chain in sorted(top_chains.items(), key=lambda item: item[1]["index"]):
            index = chain["index"]
            handle.write(f"+chain{index}_length={chain['length']} +chain{index}_invert={chain['inversions']}\n")

    # flops of each chain from scan_out back to scan_in, level by level
    if args.members:
        with open(args.members, "w") as handle:
            for name, chains in blocks.items():
                for tail, chain in chains.items():
                    for flop in chain["flops"]:
                        handle.write(f"{name} {tail} {flop}\n")

    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1
    print(f"PASS {len(top_chains)} chains of {args.top} traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
