#!/usr/bin/env python3
import argparse
from collections import Counter

from check_common import Connectivity, Failure, cell_kind, main_guard, read_netlists

GATED_LIMIT_PCT = 92.0
MAX_DEPTH = 64


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.connectivity = {}
        self.open_gates = set()

    def of(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules)
        return self.connectivity[name]

    def trace(self, module_name, bit):
        """Follow a clock bit up through buffers and inverters to a clock gate,
        a port of the module, or something else."""
        connectivity = self.of(module_name)
        module = connectivity.module
        for _ in range(MAX_DEPTH):
            source = connectivity.source(bit)
            if isinstance(source, str):
                if source.split("[")[0] in module.direction:
                    return "port", source
                if source.startswith("'"):
                    return "constant", source
                return "undriven", source
            instance, pin = source
            kind = cell_kind(instance.cell)
            if kind == "clock_gate" and pin == "GCLK":
                # A gate whose enable or test enable is held high never closes,
                # so the trace goes on from its clock input.
                if any(self.held_high(module_name, instance.pins.get(name)) for name in ("ENA", "SE")):
                    self.open_gates.add(f"{module_name} {instance.name}")
                    bit = instance.pins.get("CLK", [None])[0]
                    if bit is None:
                        return "undriven", instance.name
                    continue
                return "gate", instance.name
            if kind in ("buffer", "inverter") and pin == "Y":
                bit = instance.pins.get("A", [None])[0]
                if bit is None:
                    return "undriven", instance.name
                continue
            return "other", f"{instance.cell} {instance.name}"
        return "other", f"a chain of more than {MAX_DEPTH} cells at {bit}"

    def held_high(self, module_name, bits):
        """Whether a pin is held at 1 by a constant or a tie cell, through buffers and inverters."""
        if not bits:
            return False
        connectivity = self.of(module_name)
        bit = bits[0]
        wanted = "'1"
        for _ in range(MAX_DEPTH):
            source = connectivity.source(bit)
            if isinstance(source, str):
                return source == wanted
            instance, pin = source
            if instance.cell.startswith("TIEHI"):
                return wanted == "'1"
            if instance.cell.startswith("TIELO"):
                return wanted == "'0"
            kind = cell_kind(instance.cell)
            if kind not in ("buffer", "inverter") or pin != "Y" or not instance.pins.get("A"):
                return False
            if kind == "inverter":
                wanted = "'0" if wanted == "'1" else "'1"
            bit = instance.pins["A"][0]
        return False


def count(tracer, module_name, path, unresolved):
    """Flops of one instance of a module, and where each one's clock comes from.
    A clock that leaves a block by its port is traced on in the parent."""
    connectivity = tracer.of(module_name)
    module = connectivity.module
    tally = Counter()
    for instance in module.instances:
        if instance.cell in tracer.modules:
            continue
        if cell_kind(instance.cell) != "flop":
            continue
        clock = instance.pins.get("CLK")
        if not clock:
            unresolved.append(f"{path}{instance.name}: no clock pin")
            tally["ungated"] += 1
            continue
        kind, where = tracer.trace(module_name, clock[0])
        tally[(kind, where)] += 1
    return tally


def walk(tracer, module_name, path, parent_lookup, totals, unresolved):
    tally = count(tracer, module_name, path, unresolved)
    gated = 0
    ungated = 0
    for key, number in tally.items():
        if key == "ungated":
            ungated += number
            continue
        kind, where = key
        if kind == "port" and parent_lookup is not None:
            kind, where = parent_lookup(where)
        if kind == "gate":
            gated += number
        elif kind == "port":
            ungated += number
        else:
            ungated += number
            unresolved.append(f"{path}: {number} flops clocked from {kind} {where}")

    connectivity = tracer.of(module_name)
    for instance in connectivity.module.instances:
        if instance.cell not in tracer.modules:
            continue
        child = tracer.modules[instance.cell]

        def lookup(port, instance=instance, child=child):
            bits = instance.pins.get(port.split("[")[0])
            if not bits:
                return "undriven", f"{instance.name}.{port}"
            offset = child.bits(port.split("[")[0]).index(port)
            kind, where = tracer.trace(module_name, bits[offset])
            if kind == "port" and parent_lookup is not None:
                return parent_lookup(where)
            return kind, where

        child_gated, child_ungated = walk(tracer, instance.cell, f"{path}{instance.name}.", lookup,
                                          totals, unresolved)
        totals.append((f"{path}{instance.name}", instance.cell, child_gated, child_ungated))
        gated += child_gated
        ungated += child_ungated
    return gated, ungated


def body(results):
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--stage", required=True, help="name of the netlists' stage, for the output")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = read_netlists(args.netlists)
    if args.top not in modules:
        raise Failure(f"no module {args.top} in {' '.join(args.netlists)}")
    tracer = Tracer(modules)
    totals = []
    unresolved = []
    gated, ungated = walk(tracer, args.top, "", None, totals, unresolved)

    flops = gated + ungated
    if flops == 0:
        raise Failure(f"no flops found under {args.top}")
    own_gated = gated - sum(item[2] for item in totals)
    own_flops = flops - sum(item[2] + item[3] for item in totals)
    if own_flops:
        results.figure(f"gated_pct_{args.top}_own", 100.0 * own_gated / own_flops)
    for name, cell, block_gated, block_ungated in totals:
        if block_gated + block_ungated:
            results.figure(f"gated_pct_{name}", 100.0 * block_gated / (block_gated + block_ungated))
    results.figure("flops", flops)
    results.figure("gated_flops", gated)
    share = 100.0 * gated / flops
    results.figure("gated_pct", share)

    results.figure("open_gates", len(tracer.open_gates))
    for name in sorted(tracer.open_gates)[:20]:
        results.note(f"clock gate {name} is held open")
    for text in unresolved[:20]:
        results.note(text)
    results.check(not unresolved, f"every flop clock traced to a clock gate or a clock port "
                                  f"({len(unresolved)} not)")
    results.check(share >= GATED_LIMIT_PCT,
                  f"{args.top} ({args.stage}): {gated} of {flops} flops behind a clock gate, "
                  f"{share:.2f}% (at least {GATED_LIMIT_PCT}%)")


if __name__ == "__main__":
    main_guard("check_gating", body)
