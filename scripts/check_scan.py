#!/usr/bin/env python3
import argparse
import re
import shlex
from pathlib import Path

from check_common import Connectivity, Failure, cell_kind, cut_cell_models, main_guard, need, read_netlists, run

MAX_STEPS = 200000
WINDOW = 256                   # bits judged in each half of the run


class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = 0
        self.lockups = 0
        self.parity = 0
        self.names = []


class ChainTracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.connectivity = {}

    def of(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules)
        return self.connectivity[name]

    def reaches_port(self, module_name, bit, port):
        connectivity = self.of(module_name)
        for _ in range(64):
            source = connectivity.source(bit)
            if isinstance(source, str):
                return source == port
            instance, pin = source
            # Repair may drive a net through a pair of inverters, so both
            # kinds are followed. The shift simulation judges the polarity.
            if cell_kind(instance.cell) not in ("buffer", "inverter") or "A" not in instance.pins:
                return False
            bit = instance.pins["A"][0]
        return False

    def trace(self, number):
        """Walk one chain back from its scan output to its scan input."""
        chain = Chain(number)
        stack = []
        module_name = self.top
        bit = f"scan_out[{number}]"
        for _ in range(MAX_STEPS):
            connectivity = self.of(module_name)
            source = connectivity.source(bit)
            if isinstance(source, str):
                if source.startswith("'"):
                    raise Failure(f"chain {number} is tied to a constant at {module_name} {bit}")
                if source.split("[")[0] not in connectivity.module.direction:
                    raise Failure(f"chain {number} is broken: {module_name} net {source} has no driver")
                if not stack:
                    if source != f"scan_in[{number}]":
                        raise Failure(f"chain {number} starts at port {source}, not scan_in[{number}]")
                    return chain
                module_name, instance = stack.pop()
                port = source.split("[")[0]
                offset = self.modules[instance.cell].bits(port).index(source)
                bit = instance.pins[port][offset]
                continue
            instance, pin = source
            if instance.cell in self.modules:
                stack.append((module_name, instance))
                module_name = instance.cell
                bit = pin
                continue
            kind = cell_kind(instance.cell)
            if kind == "buffer":
                bit = instance.pins["A"][0]
            elif kind == "inverter":
                chain.parity ^= 1
                bit = instance.pins["A"][0]
            elif kind == "flop":
                if "SI" not in instance.pins:
                    raise Failure(f"chain {number} passes {instance.name}, a flop without scan input")
                chain.flops += 1
                chain.parity ^= 1 if pin == "QN" else 0
                chain.names.append("/".join([inner.name for _, inner in stack] + [instance.name]))
                bit = instance.pins["SI"][0]
            elif kind == "latch":
                chain.lockups += 1
                bit = instance.pins["D"][0]
            elif instance.cell.startswith("AND2") and pin == "Y":
                sides = [name for name in ("A", "B") if not self.reaches_port(module_name, instance.pins[name][0],
                                                                              "test_mode")]
                if len(sides) != 1:
                    raise Failure(f"chain {number}: cannot tell the chain input of {instance.name}")
                bit = instance.pins[sides[0]][0]
            else:
                raise Failure(f"chain {number} passes {instance.cell} {instance.name}, not a scan element")
        raise Failure(f"chain {number} is longer than {MAX_STEPS} steps or loops")

    def scan_flops(self, module_name=None, copies=1):
        module_name = module_name or self.top
        total = 0
        other = 0
        for instance in self.modules[module_name].instances:
            if instance.cell in self.modules:
                inner, inner_other = self.scan_flops(instance.cell)
                total += inner
                other += inner_other
            elif cell_kind(instance.cell) == "flop":
                if "SI" in instance.pins:
                    total += 1
                else:
                    other += 1
        return total, other


def compare(chain, lines, reset_from, results):
    """Every bit that went in must come out after exactly the chain's length,
    inverted once for each inverting element."""
    length = chain.flops
    inputs = {cycle: bits[0] for cycle, bits in lines.items()}
    outputs = {cycle: bits[1] for cycle, bits in lines.items()}
    last = max(lines)
    checked = {"running": 0, "reset": 0}
    wrong = {"running": 0, "reset": 0}
    for cycle in range(length, last + 1):
        entered = cycle - length + 1
        if entered not in inputs:
            continue
        phase = "reset" if cycle > reset_from else "running"
        if inputs[entered][chain.number] is None:
            raise Failure(f"scan_in[{chain.number}] unknown in cycle {entered}")
        expected = inputs[entered][chain.number] ^ chain.parity
        seen = outputs[cycle][chain.number]
        checked[phase] += 1
        if seen != expected:
            wrong[phase] += 1

    best = None
    if wrong["running"] or wrong["reset"]:
        for shift in range(1, min(last, length + 200)):
            for parity in (0, 1):
                misses = sum(1 for cycle in range(shift, min(last, reset_from) + 1)
                             if outputs[cycle][chain.number] is None or
                             outputs[cycle][chain.number] != inputs[cycle - shift + 1][chain.number] ^ parity)
                if misses == 0:
                    best = (shift, parity)
                    break
            if best:
                break
        results.note(f"chain {chain.number}: a stream of {best[0]} flops with parity {best[1]} fits its output"
                     if best else f"chain {chain.number}: no length and parity fit its output")

    for phase, text in (("running", "resets released"), ("reset", "resets asserted")):
        results.check(checked[phase] >= WINDOW and wrong[phase] == 0,
                      f"chain {chain.number}, {text}: {checked[phase] - wrong[phase]} of {checked[phase]} bits "
                      f"came out after {length} cycles")


def read_lines(log, chains):
    """Bits of each cycle, None where the simulator shows an unknown."""
    lines = {}
    finished = False
    value = {"0": 0, "1": 1, "x": None, "z": None}
    for line in log.splitlines():
        if line.startswith("SCAN END"):
            finished = True
            continue
        if not line.startswith("SCAN "):
            continue
        words = line.split()
        if len(words) != 5 or len(words[3]) != chains or len(words[4]) != chains or \
                not re.fullmatch(r"[01xzXZ]+", words[3] + words[4]):
            raise Failure(f"cannot read '{line.strip()}'")
        cycle = int(words[1])
        lines[cycle] = ([value[b.lower()] for b in reversed(words[3])],
                        [value[b.lower()] for b in reversed(words[4])])
    if not finished:
        raise Failure("the simulation ended before its last shift cycle")
    return lines


def body(results):
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command, with {files} and {top} in its place")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--kit-verilog", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # CHAINS IN THE NETLIST
    if "{files}" not in args.simulator or "{top}" not in args.simulator:
        raise Failure("the simulator command needs {files} and {top}; it is set in the tools' make include")
    for path in args.netlist + args.model + [args.bench]:
        need(path)
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise Failure(f"no module {args.top} in the netlists")
    tracer = ChainTracer(modules, args.top)
    chains = []
    for number in range(args.chains):
        chain = tracer.trace(number)
        chains.append(chain)
        results.figure(f"chain_{number}_flops", chain.flops)
        results.figure(f"chain_{number}_lockups", chain.lockups)
        results.figure(f"chain_{number}_inverting", chain.parity)
        if chain.flops == 0:
            raise Failure(f"chain {number} holds no flop")
    on_chains = sum(chain.flops for chain in chains)
    names = [name for chain in chains for name in chain.names]
    scan_flops, other_flops = tracer.scan_flops()
    results.figure("scan_flops", scan_flops)
    results.figure("flops_off_chains", other_flops)
    results.check(on_chains == scan_flops and len(set(names)) == len(names),
                  f"{on_chains} flops on {args.chains} chains, each once, of {scan_flops} scan flops")

    # SIMULATION
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    cells = {instance.cell for module in modules.values() for instance in module.instances}
    cut_cell_models(cells, args.kit_verilog, work / "cells.v")
    longest = max(chain.flops for chain in chains)
    reset_from = longest + WINDOW
    cycles = 2 * (longest + WINDOW)

    sources = [work / "cells.v"] + args.model + args.netlist + [args.bench]
    file_list = work / "files.f"
    file_list.write_text(f"+incdir+{Path(args.bench).parent.resolve()}\n" +
                         "".join(f"{Path(path).resolve()}\n" for path in sources))
    command = shlex.split(args.simulator.format(files=file_list, top=Path(args.bench).stem))
    command += [f"+cycles={cycles}", f"+reset_from={reset_from}", f"+seed={args.seed}"]
    status, log, seconds = run(command, work / "sim.log", args.timeout)
    if status != 0:
        raise Failure(f"the simulation failed ({status}), see {work / 'sim.log'}")
    results.note(f"shifted {cycles} cycles at 100 MHz in {seconds:.0f} s, resets asserted from cycle {reset_from}")
    lines = read_lines(log, args.chains)
    if len(lines) != cycles:
        raise Failure(f"{len(lines)} shift cycles in the log, {cycles} expected")
    for chain in chains:
        compare(chain, lines, reset_from, results)


if __name__ == "__main__":
    main_guard("check_scan", body)
