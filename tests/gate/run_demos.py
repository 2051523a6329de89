import argparse
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import netlist as gate
import scan_shift

HERE = Path(__file__).resolve().parent


def si_net(design, flop):
    return design.net_of(flop, "SI")


def cut_scan_input(design, chains):
    flop = chains[3]["flops"][len(chains[3]["flops"]) // 2]
    return {flop.name: {"SI": ""}}, [], "", f"SI of {flop.name} open"


def scan_enable_low(design, chains):
    flop = chains[5]["flops"][len(chains[5]["flops"]) // 2]
    return {flop.name: {"SE": "1'b0"}}, [], "", f"SE of {flop.name} tied to 0"


def segment_moved(design, chains):
    # 40 flops from the middle of chain 0 go to the head of chain 1
    flops = chains[0]["flops"]
    middle = len(flops) // 2
    first, after = flops[middle], flops[middle + 40]
    head = chains[1]["flops"][0]
    return {
        first.name: {"SI": gate.written(si_net(design, head))},
        head.name: {"SI": gate.written(si_net(design, after))},
        after.name: {"SI": gate.written(si_net(design, first))},
    }, [], "", f"flops {middle} to {middle + 39} of chain 0 moved ahead of {head.name}"


def bus_flop_swapped(design, chains):
    # a bus register trades places with a core register of chain 14
    bus, core = chains[15]["flops"], chains[14]["flops"]
    index, other = len(bus) // 2, len(core) // 2
    return {
        bus[index].name: {"SI": gate.written(si_net(design, core[other]))},
        core[other].name: {"SI": gate.written(si_net(design, bus[index]))},
        bus[index + 1].name: {"SI": gate.written(si_net(design, core[other + 1]))},
        core[other + 1].name: {"SI": gate.written(si_net(design, bus[index + 1]))},
    }, [], "", f"{bus[index].name} and {core[other].name} swapped"


def copy_scan_from_data(design, chains):
    # a copy with its scan input on its own data net, as the clone stage once made them
    copies = sorted(name for name, inst in design.instances.items()
                    if scan_shift.original_name(name) and gate.REGISTER.match(inst.cell))
    if not copies:
        raise gate.NetlistError("the netlist holds no copy of an operand register")
    copy = design.instances[copies[0]]
    return {copy.name: {"SI": gate.written(design.net_of(copy, "D"))}}, [], "", f"SI of {copy.name} on its own D net"


def irq_without_reset(design, chains):
    # the register behind irq loses its reset logic and holds its own value
    net = "irq"
    for _ in range(8):
        inst, pin = design.driver[net]
        if inst == "assign":
            net = pin
        elif gate.REGISTER.match(inst.cell):
            break
        elif gate.BUFFER.match(inst.cell) or gate.INVERTER.match(inst.cell):
            net = design.net_of(inst, "A")
        else:
            raise gate.NetlistError(f"irq is driven by {inst.cell} {inst.name}, not by a register")
    else:
        raise gate.NetlistError("no register found behind irq")
    output = gate.written(design.net_of(inst, "QN"))
    added = f"  INVx1_ASAP7_75t_R held_irq_inverter (.A({output}), .Y(held_irq));\n"
    return {inst.name: {"D": "held_irq"}}, ["held_irq"], added, f"D of {inst.name} ({inst.cell}) fed from its own output"


# name, edit, check, words that the check must print, where {0} is the
# first instance that the edit changed
CASES = [
    ("scan input cut", cut_scan_input, "scan_shift.py", "chain 3 breaks"),
    ("scan enable of one flop tied low", scan_enable_low, "scan_shift.py", "at scan_out[5]"),
    ("40 flops moved from chain 0 to chain 1", segment_moved, "scan_shift.py", "% apart (at most 10%)"),
    ("bus register swapped into chain 14", bus_flop_swapped, "scan_shift.py", "chain 15 holds registers of clk (1)"),
    ("copy scanned from its own data", copy_scan_from_data, "scan_shift.py", "copy {0} differs from"),
    ("irq register without reset", irq_without_reset, "reset_x.py", "FAIL irq:"),
]


def run(script, netlist, build):
    result = subprocess.run([sys.executable, str(HERE / script), str(netlist), "--build", str(build)],
                            capture_output=True, text=True)
    Path(build).mkdir(parents=True, exist_ok=True)
    (Path(build) / "check.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="failing demonstrations of the gate-level checks")
    parser.add_argument("netlist", nargs="?", default="build/flow/final.v")
    parser.add_argument("--build", default="build/gate/demos")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    pool = ThreadPoolExecutor(arguments.jobs)

    # bad netlists
    try:
        design = gate.Netlist(arguments.netlist)
        design.directions = gate.port_directions(gate.model_files(build / "cells"))
        design.connect(design.directions)
    except gate.NetlistError as error:
        gate.fail(str(error))
    chains, _, _ = scan_shift.structure(design)
    runs = {}
    for name, edit, script, words in CASES:
        label = name.replace(" ", "_")
        try:
            pins, wires, added, note = edit(design, chains)
        except gate.NetlistError as error:
            runs[name] = error
            continue
        bad = design.write(build / f"{label}.v", pins, wires, added)
        runs[name] = (note, words.format(*pins), pool.submit(run, script, bad, build / label))
    good = {script: pool.submit(run, script, arguments.netlist, build / "good" / Path(script).stem)
            for script in ["scan_shift.py", "reset_x.py"]}

    passed = failed = 0
    for script, future in good.items():
        code, text = future.result()
        print(f"good netlist: {script} " + ("passes" if code == 0 else f"fails (exit {code})"))
        if code:
            print("\n".join("    " + line for line in text.splitlines()[-20:]))
            failed += 1
        else:
            passed += 1
    for name, _, script, _ in CASES:
        print(name)
        if isinstance(runs[name], gate.NetlistError):
            print(f"  the bad netlist cannot be made: {runs[name]}")
            failed += 1
            continue
        note, words, future = runs[name]
        print(f"  {note}")
        code, text = future.result()
        lines = [line.strip() for line in text.splitlines() if words in line]
        if code != 0 and lines:
            print(f"  {script} fails as it should: {lines[0]}")
            passed += 1
        else:
            print(f"  {script} did not fail with '{words}' (exit {code})")
            print("\n".join("    " + line for line in text.splitlines()[-20:]))
            failed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
