# Gimhaero-MLD

Gimhaero-MLD is the two-layer maximum-likelihood MIMO detector of a V2X
sidelink modem. It takes resource elements for two receive antennas from the
FFT, estimates the 2x2 channel from the DMRS, triangularises it in both column
orders and enumerates every point of one layer in each candidate lane while it
slices the other layer exactly, so the max-log LLRs of both layers of 64-QAM or
256-QAM are exact. The block is a flat ASAP7 design with eight SRAM macros,
built for 1.0625 GHz at the SS corner. It is not signed off. The sign-off
command passes run 18's database (SIGNOFF PASS when run again with a stale
pending row removed), but in that run one of the project's own checks (the
starting utilisation) misses its target.

![routed layout](runs/route_run18.png)

The picture is the routed four-lane block of run 18 (macros, standard cells
and signal wires, without the power grid).

## Targets and results

Every figure below is from run 18, `make signoff SIGNOFF_FLAGS=--record` from
a clean checkout of 1e680f9 with an empty build folder, unless the row says
otherwise (`runs/signoff_run18.rst`). `runs/signoff.csv` is the record that
this run's `signoff run --record` wrote.

| target | specification | measured in run 18 | check |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; `clocks` passes every item but fails on its pending row, which the run made stale. Run again on the same database from 502d6e5 with the row removed: SIGNOFF PASS, 29 checks pass | sign-off |
| core clock at SS, 5% OCV, 28 ps uncertainty | setup slack of 0 or more at 941 ps | +8.3 ps at SS, +110.4 ps at TT, +162.8 ps at FF | sign-off `slack` |
| hold at SS and FF | hold slack of 0 or more | +16.2 ps at SS, +2.5 ps at FF | sign-off `slack` |
| scan shift at 100 MHz | setup and hold of 0 or more | +4,675.7 ps of setup, +2.5 ps of hold at FF | sign-off `slack` |
| clock skew | at most 80 ps | clk registers 60.6 ps at SS, 49.0 ps at FF; aclk 41.0 ps | `make check-layout` |
| port register skew | within 47.1 ps of the mean port arrival | 23.5 ps (clk), 33.9 ps (aclk) at SS | sign-off `clocks` |
| clock-pin slew at TT | at most 60 ps | 49.3 ps, 0 of 11,328 pins over (94.7 ps and 20 pins in run 16) | sign-off `clocks` |
| slew and capacitance | at most 320 ps, Liberty's capacitance | 0 pins over, at most 289.4 ps at SS | sign-off `electrical` |
| static IR drop | at most 3% per rail, 3 mW an SRAM | 2.38% (16.7 mV) on VDD, 1.76% on VSS (3.10% on VDD in run 16) | sign-off `ir` |
| DRC, LVS | no error class beyond a stock block's | 0 beyond the stock classes, and pass | sign-off `drc`, `lvs` |
| RTL against the final netlist | equivalent | pass: 11,460 of 11,571 register next states and all 1,364 SRAM inputs proved; 111 of 35,770 compare points rest on 64 random runs of 20,000 cycles instead of a proof; `scan_en` held at 0 | sign-off `rtl` |
| operand fanout after cloning | at most 24 loads | 24 at most | `make check-layout` |
| scan shift through every chain | no wrong or unknown bit | 16 chains of 734 or 735 and 241 flops, 0 wrong or unknown bits in 1,247 shift cycles | `make scan-shift` |
| four-state reset | no control output unknown after reset | none unknown from cycle 6 on the final and the synthesized netlist | `make reset-x` |
| 256-QAM element rate | at most 183 cycles an element | 128 cycles | bench `test=workload` |
| lane latency | at most 10 cycles, equal to the model | 9 cycles, equal | lane unit test |
| lane slack by stage | reported for the hand-off | every stage positive, stage 1 lowest at +8.3 ps at SS | `make handoff` |
| size | 82,000 cells, corrected from a first estimate of about 49,000 | 84,861 cells after synthesis with every RTL register kept | sign-off `size` |
| die area | at most 44,233 um2, never grows | 44,232 um2 (413.69 x 106.92 um), fixed since RTL freeze | sign-off `goals` |
| SLVT share | at most 32% of cells | 14.4% routed | `make check-layout` |
| starting utilisation | 54% | 55.31% at the floorplan, over the own check's 1 point; 57.40% routed | `make check-layout` (fails) |
| routing | signals at or below M7, no DRC marker | M2 to M7, 0 router markers, 538,323 um of wire | sign-off `routing` |
| power at the workload, TT | reported | 81.2 mW, of which 47.9 mW the SRAMs, counted twice (about 57 mW with each SRAM once at 3 mW), clock trees 10.2 mW | sign-off `power` |
| testbench | every LLR and beat cycle equal to the model | 16 of 16 items pass | sign-off `bench` |
| coverage | 90% of lines and branches | 100% of both | sign-off `coverage` |
| mutants | 85% in all, 70% in control logic | 30 of 30, 18 of 20 | sign-off `mutants` |

Run 18 is the first `make signoff` from a clean checkout with the ECO in the
default flow. Against run 16: each constant load now has a tie cell of its
own (run 17's lane zone tie drove 167 loads at 6.67 ns), each clock leaf
that a macro cuts or that spans over 60 um has a buffer of its own (the
routed clock slew fell from 94.7 to 49.3 ps), and M8 has half the pitch (the
drop on VDD fell from 3.10% to 2.38%). The ECO added 37 hold buffers and
resized or swapped 5 cells, and its route converged in one round
(`runs/clean_run17.rst`, `runs/ir_grid_run17.rst`).

## RTL freeze

The RTL is frozen at commit 75b677b. One change has followed, at 471103a,
after run 18: the DMRS generator registers n_id alone and appends the
constant 1 of its odd identity where the product is formed, so that
synthesis can turn constant register bits into constants and the `rtl` check
still pairs every register (`doc/implementation.rst`, section Synthesis). At freeze the synthesized standard cells
take 10,947 um2 (11,742 um2 after scan replacement) and the eight macros
11,539 um2. With the starting utilization of 54% and the floorplan's height
rule (the larger of 94 um and the height for an aspect ratio of 4, in whole
rows, plus up to seven rows to put the bank on the macro pin grid), the core
is 411.53 x 104.76 um (43,112 um2, aspect ratio 3.93) and the die
413.69 x 106.92 um. The outline is now fixed (`CORE_SIZE`). Synthesis that
kept every RTL register with its constant bits filled it to 55.3% at the
floorplan in run 18; synthesis at 471103a fills it to 54.69%.

## What is closed and what is open

Closed: the specification with its interface and unit chapters, the
bit-exact and cycle-exact model, the full RTL at `LANES = 4`, the top-level
testbench with twelve runs against the model at full line and branch
coverage, the unit testbenches, the constraints for both modes, the flow from
synthesis to GDS with the ECO, the hand-off views and their check as the top
would read them, and the project's own checks. Every item of the sign-off
command passed in run 18. The planned size is 82,000 cells, corrected from a
first estimate of about 49,000 after synthesis at four lanes. Three lanes
would give 76,969 cells but hold `elem_ready` low for 1.53 symbols in every
slot after the first at the carrier's rate with DMRS in symbols 3 and 10
(`runs/synthesis_lanes.rst`).

Open, each listed in `signoff/pending` with its figure:

- The block is not signed off. Run 18's verdict was SIGNOFF FAIL because the
  pending row for `clocks`, written when the clock-pin slew failed, had
  nothing left to hold. The row is removed, and the command run again on run
  18's database gave SIGNOFF PASS, but no single `make signoff` has yet given
  SIGNOFF PASS with every own check passing.
- The starting utilisation is 55.31% at the floorplan in run 18 against 54%
  within 1 point in `scripts/check_utilisation.py`. Synthesis at 471103a
  turns constant register bits into constants and fills the floorplan to
  54.69%, but no whole `make signoff` has built that commit yet. The
  floorplan check (`scripts/check_floorplan.py`), which allowed 1.5 points,
  now allows 1 point like the utilisation check.
- Release 1.0 is not made.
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
