# Gimhaero-MLD

Gimhaero-MLD is the two-layer maximum-likelihood MIMO detector of a V2X
sidelink modem. It takes resource elements for two receive antennas from the
FFT, estimates the 2x2 channel from the DMRS, triangularises it in both column
orders and enumerates every point of one layer in each candidate lane while it
slices the other layer exactly, so the max-log LLRs of both layers of 64-QAM or
256-QAM are exact. The block is a flat ASAP7 design with eight SRAM macros,
built for 1.0625 GHz at the SS corner. It is not signed off.

![routed layout](runs/route_run16.png)

The picture is the routed four-lane block of run 16 (macros, standard cells
and signal wires, without the power grid).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; slack, clocks and rtl open; ir failed (new), electrical failed only on its pending row, which the run made stale (now removed), record failed since the run was not recorded. After the ECO (timing checks only) slack and electrical pass and clocks stays open | run 16, scripts of 41799dc from the clock tree on; ECO of 978332c |
| whole `make signoff` from a clean checkout | a verdict in both modes | reached GDS and a verdict: 24 checks pass; rtl, slack, clocks and electrical open, record failed on its stale pending row | run 14, 4146f62 |
| core clock at SS, 5% OCV, 28 ps uncertainty | setup slack of 0 or more at 941 ps | +4.4 ps at SS, +110.3 ps at TT, +158.7 ps at FF after the ECO; -1.7 ps at SS before it (2 endpoints in lane stage 4); -60.7 ps in run 15 | run 16 with the ECO, sign-off timing checks |
| hold at SS and FF | hold slack of 0 or more | +8.1 ps at SS, +3.2 ps at FF after the ECO; +2.9 and -4.2 ps before it (3 endpoints from `clk` to `aclk`); -13.0 and -8.9 ps in run 15 | run 16 with the ECO, sign-off timing checks |
| clock skew | at most 80 ps | clk registers 73.4 ps at SS, 78.2 ps at FF (80.7 and 63.6 ps in run 15); aclk 8.2 ps | run 16, `make check-layout` |
| port register skew | within 47.1 ps of the mean port arrival | 20.3 ps at SS | run 16, sign-off |
| clock-pin slew at TT | at most 60 ps | 94.7 ps, 20 of 10,977 pins (97.5 ps, 22 pins in run 15) | run 16, sign-off |
| slew at SS | at most 320 ps | 0 pins over, at most 292.8 ps (161 pins, 449.5 ps in run 15) | run 16, sign-off |
| static IR drop | at most 3% per rail, 3 mW an SRAM | 3.10% (21.7 mV) on VDD in the pin channel between the channel memories, over the limit (2.89% in run 15) | run 16, sign-off |
| DRC, LVS | no error class beyond a stock block's | 0 beyond the stock classes, and pass | run 16, sign-off |
| operand fanout after cloning | at most 24 loads | 24 at most on all 770 registers and 76 copies | run 16, `make check-layout` |
| scan shift through every chain | no wrong or unknown bit | 16 chains of 710 or 711 and 240 flops, 0 wrong or unknown bits | run 16, `make scan-shift` |
| four-state reset | no control output unknown after reset | none unknown from cycle 6, final and synthesized netlists | run 16, `make reset-x` |
| 256-QAM element rate | at most 183 cycles an element | 128 cycles | bench `test=workload` |
| lane latency | at most 10 cycles, equal to the model | 9 cycles, equal | lane unit test |
| size | 82,000 cells, corrected from a first estimate of about 49,000 | 84,861 cells after synthesis with every RTL register kept (82,274 before, lane zone 46,645) | `make synth` at 41799dc, run 11 |
| die area | at most 44,233 um2, never grows | 44,232 um2 (413.69 x 106.92 um), fixed since RTL freeze | `CORE_SIZE`, every run since 11 |
| SLVT share | at most 32% of cells | 13.3% routed | run 16 |
| starting utilisation | 54% | 54.4% at the floorplan, 56.2% routed (55.3% at the floorplan with every register kept) | run 16, `make ci-flow` at 41799dc |
| routing | signals at or below M7, no DRC marker | M2 to M7, 0 router markers, 523,865 um of wire | run 16, sign-off |
| lane slack by stage | reported for the hand-off | stage 4 at -1.7 ps, the others +17.5 ps or more at SS | run 16, `make check-layout` |
| longest `elem_ready` stall at the carrier's rate | stated in the front end chapter | 0 cycles (REs spread evenly) | bench `test=realtime` |
| testbench | every LLR and beat cycle equal to the model | 16 of 16 items pass | run 16, sign-off |
| coverage | 90% of lines and branches | 100% of both | run 16, sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 18 of 20 | run 16, sign-off |

Run 16 takes run 15's cloned placement, whose netlist is the synthesis of
the frozen RTL before every register was kept, and runs the clock tree and
routing scripts of 41799dc: a root buffer at the `clk` pin, a spine with a
tap a zone and a feed for each clock gate, balancing at the branches before
the leaves (719 delay buffers, 957 in run 15), 20% slew and capacitance
margins, and legalisation of new and resized cells only
(`runs/clock_trunk_run16.rst`). It was signed off without the ECO, which was
not yet in the default flow. The ECO stage now converges and is in the
default flow (`runs/eco_route.rst`): on run 16's database it added 27 hold
buffers and resized 2 cells, and the sign-off timing checks then passed
every setup and hold item (+4.4 ps at SS, +3.2 ps of hold at FF). Run 14 is the first
`make signoff` from a clean checkout (`runs/signoff_run14.rst`). The earlier
routed runs are in `runs/clock_balance_run15.rst`, `runs/signoff_run12.rst`
and `runs/route_run13.rst`.

## RTL freeze

The RTL is frozen at commit 75b677b. No RTL file has changed since, and the
routed runs call for no RTL change. After run 16's routing the worst setup
paths were two lane stage 4 paths at -1.7 ps and the hold misses three paths
from `clk` to `aclk` at -4.2 ps at FF, and the ECO closed both. The clock-pin
slew and the IR drop come from the clock tree of the memory bank zone. All
are work for the scripts, not the RTL.

At freeze the synthesized standard cells take 10,947 um2 (11,742 um2 after
scan replacement) and the eight macros 11,539 um2. With the starting
utilization of 54% and the floorplan's height rule (the larger of 94 um and
the height for an aspect ratio of 4, in whole rows, plus up to seven rows to
put the bank on the macro pin grid), the core is 411.53 x 104.76 um
(43,112 um2, aspect ratio 3.93) and the die 413.69 x 106.92 um. The outline
is now fixed (`CORE_SIZE`), and synthesis that keeps every RTL register fills
it to 55.3% at the floorplan.

## What is closed and what is open

Closed: the specification with its interface and unit chapters, the
bit-exact and cycle-exact model, the full RTL at `LANES = 4`, the top-level
testbench with twelve runs against the model at full line and branch
coverage, the unit testbenches, the constraints for both modes, the flow from
synthesis to GDS and the hand-off views, and the project's own checks. The
planned size is 82,000 cells, corrected from a first estimate of about 49,000
after synthesis at four lanes. Three lanes would give 76,969 cells but hold
`elem_ready` low for 1.53 symbols in every slot after the first at the
carrier's rate with DMRS in symbols 3 and 10 (`runs/synthesis_lanes.rst`).

Open, each listed in `signoff/pending` with its figure:

- The block is not signed off. In run 16, 20 clock pins exceed the slew
  limit at TT (94.7 ps) and the static IR drop on VDD is 3.10%, and the RTL
  comparison (`rtl`) fails on the old synthesis that run 16 reuses. Setup
  and hold missed by 1.7 and 4.2 ps after routing and pass after the ECO,
  now in the default flow, but only the timing checks were run on the ECO's
  database.
- Synthesis now keeps every RTL register, and the `rtl` check passed its
  register and SRAM items on that netlist's floorplan database. No routed
  run of it has been signed off yet: `make signoff` from a clean checkout of
  41799dc (run 17) was started and has no recorded result yet.
- 64-QAM runs at 94 cycles an element, set by the QR unit, instead of the
  lanes' 32 (specification, section Clocks and throughput).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `gimhaero_mld` |
| `tb/` | top-level testbench and the project's own simulation models of the macros and the clock gate |
| `model/` | Python model, bit-exact and cycle-exact |
| `tests/` | vector generator, unit testbenches, flow check demonstrations; generated inputs in `tests/cases/` |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and make settings |
| `scripts/` | the project's own checks and report scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification in reStructuredText, starting at `doc/specification.rst` |
| `runs/` | run table (`runs.csv`) and run records |

## Tools

The project needs the `signoff` command (release 1.6 or later), which is the
block's sign-off; only its verdict SIGNOFF PASS counts as signed off. It also
needs Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator 5, Icarus
Verilog, KLayout, Python 3.11, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Commands

| command | what it does |
|---|---|
| `make test` | what CI runs: `signoff --only lock,design,bench,coverage,mutants`, the unit testbenches, and `make ci-flow` |
| `make ci-flow` | the flow through placement without the timing-driven mode, its own checks, `signoff run --early` on the placed database, the floorplan and scan check, and the failing demonstrations of the own checks |
| `make bench` | builds and runs the top-level testbench |
| `make synth`, `floorplan`, `pdn`, `place`, `clone`, `cts`, `route`, `eco`, `final`, `gds` | the flow, each stage saving a database in `build/flow/` and starting from the last stage whose inputs changed |
| `make handoff` | GDS, LEF, Liberty at SS and FF (each in a session of its own, without the ports' driving cell), netlist, SPEF, an SDC for each mode, the clone record and the lane slack tables at SS and FF in `build/flow/views/` |
| `make top-check` | reads the LEF and Liberty as the modem top would, times a wrapper with two instances against the port budgets at SS and FF, and compares the ports with the block's own timing and the LEF pins with the pin plan |
| `make signoff` | the whole flow to the hand-off views, then `signoff run` in both modes at both corners and `make own-checks` |
| `make own-checks` | the floorplan and scan check, the layout checks, the scan shift simulation and the four-state reset simulation on the final layout |
| `make gate-demos`, `make layout-demos` | the failing demonstrations of the gate-level and layout checks |
| `python3 tests/generate_vectors.py` | writes the testbench vectors in `tests/cases/top/` from the model |
