import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

import netlist as gate

CHAINS = 16
BUS_CHAIN = 15
BALANCE = 0.10
COMPARED = 512
COPY = re.compile(r"^(.*)_clone\d+$")


def original_name(name):
    match = COPY.match(name)
    return match.group(1) if match else None


def reached(design, net):
    """Chain ends that a net reaches through buffers, inverters and assigns, with the inversions on the way."""
    ends = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in design.outputs and net.startswith("scan_out["):
            ends.append(("port", net, inversions))
        for target in design.aliases.get(net, []):
            pending.append((target, inversions))
        for inst, pin in design.loads.get(net, []):
            if pin == "SI" and "SI" in design.directions.get(inst.cell, {}):
                ends.append(("flop", inst, inversions))
            elif pin == "A" and (gate.BUFFER.match(inst.cell) or gate.INVERTER.match(inst.cell)):
                output = design.net_of(inst, "Y")
                if output is not None:
                    pending.append((output, inversions + bool(gate.INVERTER.match(inst.cell))))
    return ends


def trace(design, chain, owner):
    """The flops of one chain in shift order and its inversion count, or a fault."""
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    while True:
        ends = reached(design, net)

        # a copy on its original's link is no end of its own
        flops_reached = {end[1].name for end in ends if end[0] == "flop"}
        ends = [end for end in ends if end[0] != "flop" or original_name(end[1].name) not in flops_reached]

        if len(ends) != 1:
            where = f"after {flops[-1].name}" if flops else f"at scan_in[{chain}]"
            found = ", ".join(end[1] if end[0] == "port" else end[1].name + "/SI" for end in ends[:4])
            if not ends:
                return flops, inversions, f"breaks {where} ({len(flops)} flops): {net} reaches no scan input or scan_out"
            return flops, inversions, f"forks {where}: {net} reaches {len(ends)} ends ({found})"
        kind, end, count = ends[0]
        inversions += count
        if kind == "port":
            if end != f"scan_out[{chain}]":
                return flops, inversions, f"ends at {end}, not scan_out[{chain}]"
            return flops, inversions, None
        if end.name in owner:
            return flops, inversions, f"reaches {end.name}, which is already in chain {owner[end.name]}"
        owner[end.name] = chain
        flops.append(end)
        inversions += 1
        net = design.net_of(end, "QN")
        if net is None:
            return flops, inversions, f"breaks after {end.name}: QN is open"


def structure(design):
    """Chains traced from the netlist, with every structural fault."""
    faults = []
    owner = {}
    chains = []
    for chain in range(CHAINS):
        flops, inversions, fault = trace(design, chain, owner)
        domains = {}
        for flop in flops:
            root = gate.clock_root(design, design.net_of(flop, "CLK"))
            domains[root] = domains.get(root, 0) + 1
        chains.append({"flops": flops, "inversions": inversions, "fault": fault, "domains": domains})
        if fault:
            faults.append(f"chain {chain} {fault}")
        wanted = "aclk" if chain == BUS_CHAIN else "clk"
        strangers = {root: count for root, count in domains.items() if root != wanted}
        if strangers:
            named = ", ".join(f"{root} ({count})" for root, count in sorted(strangers.items(), key=str))
            faults.append(f"chain {chain} holds registers of {named}, wanted {wanted} only")

    registers = [inst for inst in design.instances.values() if gate.REGISTER.match(inst.cell)]
    unscanned = [inst.name for inst in registers if "SI" not in design.directions.get(inst.cell, {})]
    if unscanned:
        faults.append(f"{len(unscanned)} registers without a scan input, such as {unscanned[:3]}")
    # an operand register's copies share every input with the original, so
    # they hold its value outside every chain. Nets are compared at their
    # source, since repair may buffer one pin and not the other.
    def source(net):
        for _ in range(64):
            driver = design.driver.get(net)
            if driver is None:
                return net
            inst, pin = driver
            if inst == "assign":
                net = pin
            elif gate.BUFFER.match(inst.cell):
                net = design.net_of(inst, "A")
            else:
                return net
        return net

    for inst in registers:
        name = original_name(inst.name)
        if name is None or inst.name in owner:
            continue
        original = design.instances.get(name)
        if original is None:
            faults.append(f"copy {inst.name} has no original")
            continue
        differs = [pin for pin in ("SI", "D", "SE")
                   if source(design.net_of(inst, pin)) != source(design.net_of(original, pin))]
        if gate.clock_root(design, design.net_of(inst, "CLK")) != gate.clock_root(design, design.net_of(original, "CLK")):
            differs.append("CLK")
        if inst.cell.split("x")[0] != original.cell.split("x")[0]:
            differs.append(f"cell {inst.cell}")
        if differs:
            faults.append(f"copy {inst.name} differs from {original.name} at {', '.join(differs)}")
        else:
            owner[inst.name] = f"copy of {original.name}"
    outside = [inst.name for inst in registers if inst.name not in owner and inst.name not in unscanned]
    if outside:
        faults.append(f"{len(outside)} scan flops in no chain, such as {outside[:3]}")

    core = [len(chains[chain]["flops"]) for chain in range(CHAINS) if chain != BUS_CHAIN]
    if min(core) == 0:
        faults.append("a core chain is empty, so the balance is undefined")
    elif max(core) / min(core) - 1 > BALANCE:
        faults.append(f"core chains of {min(core)} to {max(core)} flops, "
                      f"{100 * (max(core) / min(core) - 1):.1f}% apart (at most {100 * BALANCE:.0f}%)")
    return chains, faults, len(registers)


def simulate(design, chains, build, seed):
    """Shift a random pattern through every chain and count mismatches and unknowns at each scan_out."""
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + COMPARED
    generator = random.Random(seed)
    words = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    pattern = build / "pattern.hex"
    pattern.write_text("".join(f"{word:04x}\n" for word in words))

    models = gate.model_files(build)
    stubs = design.physical_stubs(build / "physical.v")
    binary = build / "scan_shift.vvp"
    here = Path(__file__).resolve().parent
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(here / "scan_shift_tb.sv"),
               *map(str, models), str(stubs), str(design.path)]
    started = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    compiled = time.monotonic() - started
    if result.returncode:
        gate.fail(f"iverilog could not build the bench:\n{result.stderr[-3000:]}")

    trace_file = build / "scan_out.txt"
    started = time.monotonic()
    result = subprocess.run(["vvp", "-n", str(binary), f"+cycles={cycles}", f"+pattern={pattern}", f"+trace={trace_file}"],
                            capture_output=True, text=True)
    simulated = time.monotonic() - started
    if result.returncode or f"shifted {cycles} cycles" not in result.stdout:
        gate.fail(f"the shift simulation did not finish:\n{(result.stdout + result.stderr)[-3000:]}")
    print(f"simulation: {cycles} shift cycles, build {compiled:.0f} s, run {simulated:.0f} s (Icarus)")

    rows = [line.split() for line in trace_file.read_text().splitlines()]
    if len(rows) != cycles or any(len(row) != 2 or len(row[0]) != CHAINS or len(row[1]) != CHAINS for row in rows):
        gate.fail(f"the trace in {trace_file} is not {cycles} lines of two {CHAINS}-bit words")
    results = []
    for chain, found in enumerate(chains):
        length = len(found["flops"])
        column = CHAINS - 1 - chain
        compared = mismatches = unknown = 0
        first = None
        for cycle in range(length, cycles):
            entered = rows[cycle - length][0][column]
            left = rows[cycle][1][column]
            compared += 1
            if left not in "01":
                unknown += 1
            elif int(left) != int(entered) ^ (found["inversions"] % 2):
                mismatches += 1
            else:
                continue
            if first is None:
                first = cycle
        results.append((compared, mismatches, unknown, first))
    return results


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("netlist", nargs="?", default="build/flow/final.v")
    parser.add_argument("--build", default="build/gate/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    started = time.monotonic()
    try:
        design = gate.Netlist(arguments.netlist)
        design.directions = gate.port_directions(gate.model_files(build))
        design.connect(design.directions)
    except gate.NetlistError as error:
        gate.fail(str(error))
    if len(design.modules) > 1:
        gate.fail(f"{arguments.netlist} keeps {len(design.modules) - 1} submodules, and the chains are traced in a flat netlist")
    chains, faults, registers = structure(design)
    print(f"netlist: {arguments.netlist}, {len(design.instances)} instances, {registers} registers, "
          f"read and traced in {time.monotonic() - started:.0f} s")

    broken = any(chain["fault"] for chain in chains)
    results = None if broken else simulate(design, chains, build, arguments.seed)
    for chain, found in enumerate(chains):
        domains = ",".join(f"{root}" if count == len(found["flops"]) else f"{root}:{count}"
                           for root, count in sorted(found["domains"].items(), key=str))
        line = (f"chain {chain:2d}  {len(found['flops']):4d} flops  {domains or '-':5s}  "
                f"{found['inversions']:4d} inversions")
        if results is None:
            verdict = "FAIL" if found["fault"] else "not simulated"
            line += f"  {verdict}{': ' + found['fault'] if found['fault'] else ''}"
        else:
            compared, mismatches, unknown, first = results[chain]
            verdict = "PASS" if not mismatches and not unknown else "FAIL"
            line += f"  {compared} bits compared, {mismatches} wrong, {unknown} unknown  {verdict}"
            if first is not None:
                line += f" (first at cycle {first})"
                faults.append(f"chain {chain}: {mismatches} bits wrong and {unknown} unknown at scan_out[{chain}]")
        print(line)

    core = [len(chains[chain]["flops"]) for chain in range(CHAINS) if chain != BUS_CHAIN]
    if min(core):
        print(f"core chains: {min(core)} to {max(core)} flops, {100 * (max(core) / min(core) - 1):.1f}% apart")
    for fault in faults:
        print(f"FAIL {fault}")
    print("SCAN SHIFT " + ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
