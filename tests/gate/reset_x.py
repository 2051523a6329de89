import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import netlist as gate

# every output whose reset value in the interface chapter is 0, except
# scan_out, which carries the last register of a chain once scan is stitched
CONTROLS = ["elem_ready", "llr_valid", "llr_last", "s_axi_awready", "s_axi_wready", "s_axi_bresp[1]",
            "s_axi_bresp[0]", "s_axi_bvalid", "s_axi_arready", "s_axi_rresp[1]", "s_axi_rresp[0]", "s_axi_rvalid", "irq"]


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the control outputs")
    parser.add_argument("netlist", nargs="?", default="build/flow/final.v")
    parser.add_argument("--build", default="build/gate/reset_x")
    parser.add_argument("--cycles", type=int, default=400, help="cycles checked after the reset is released")
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    try:
        design = gate.Netlist(arguments.netlist)
        models = gate.model_files(build)
        design.connect(gate.port_directions(models))
    except gate.NetlistError as error:
        gate.fail(str(error))
    missing = [name for name in ["clk", "aclk", "rst_n", "aresetn", "scan_en"] + [c.split("[")[0] for c in CONTROLS]
               if name not in design.ports]
    if missing:
        gate.fail(f"the netlist has no port {missing}")

    stubs = design.physical_stubs(build / "physical.v")
    binary = build / "reset_x.vvp"
    here = Path(__file__).resolve().parent
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "reset_x_tb", str(here / "reset_x_tb.sv"),
               *map(str, models), str(stubs), str(design.path)]
    started = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    compiled = time.monotonic() - started
    if result.returncode:
        gate.fail(f"iverilog could not build the bench:\n{result.stderr[-3000:]}")
    started = time.monotonic()
    result = subprocess.run(["vvp", "-n", str(binary), f"+cycles={arguments.cycles}"], capture_output=True, text=True)
    simulated = time.monotonic() - started
    (build / "reset_x.log").write_text(result.stdout + result.stderr)
    print(f"netlist: {arguments.netlist}, {sum(len(module.instances) for module in design.modules.values())} instances; build {compiled:.0f} s, run {simulated:.0f} s (Icarus)")

    found = {}
    for line in result.stdout.splitlines():
        output = re.fullmatch(r"OUTPUT (\S+) unknown (\d+) first (-?\d+) last (-?\d+) final (\S+)", line.strip())
        if output:
            found[output[1]] = (int(output[2]), int(output[3]), int(output[4]), output[5])
    window = re.search(r"checked cycles (\d+) to (\d+), reset released at edge (\d+)", result.stdout)
    start = re.search(r"UNKNOWN AT START (\d+)", result.stdout)
    if result.returncode or window is None or start is None or sorted(found) != sorted(CONTROLS):
        gate.fail(f"the reset simulation did not finish:\n{(result.stdout + result.stderr)[-3000:]}")

    # before the first clock edge every register holds X, so a simulation that
    # shows no unknown output then has not started from an unknown state
    print(f"before the first edge: {start[1]} of {len(CONTROLS)} control outputs unknown")
    if int(start[1]) == 0:
        gate.fail("no control output is unknown before the first edge, so the registers did not start at X")

    faults = []
    for name in CONTROLS:
        unknown, first, last, final = found[name]
        if unknown:
            faults.append(f"{name}: unknown in {unknown} cycles, cycles {first} to {last}")
            print(f"{name:15s} FAIL unknown in {unknown} cycles, ends at {final}")
        else:
            print(f"{name:15s} PASS known in every cycle, ends at {final}")
    print(f"checked cycles {window[1]} to {window[2]}, both resets released at edge {window[3]}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("RESET X " + ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
