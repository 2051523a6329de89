# Gimhaero-MLD

Gimhaero-MLD is the two-layer maximum-likelihood MIMO detector of a V2X
sidelink modem. It takes resource elements for two receive antennas from the
FFT, estimates the 2x2 channel from the DMRS, triangularises it in both column
orders and enumerates every point of one layer in each candidate lane while it
slices the other layer exactly, so the max-log LLRs of both layers of 64-QAM or
256-QAM are exact. The block is a flat ASAP7 design with eight SRAM macros,
built for 1.0625 GHz at the SS corner.

The current release is 1.2. Its database is run 39's, made by one `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout of 4fd4b34 with an
empty build folder and an empty HOME: the sign-off command passes it
(SIGNOFF PASS, 28 checks) and every one of the project's own checks passes
on it, so the block is signed off (`runs/signoff_run39.rst`). Release 1.2
keeps the outline, macros, pins and clock structure of release 1.1 and
repairs two faults in one new layout. The front end binds a start to its
slot in the cycle after the slot's first RE is taken at the element port,
so a bus reset while that RE waits for its context or the estimator no
longer drops the slot, and `STATUS.START_PENDING` falls one cycle after that
RE is taken (interface chapter, sections Element port and Start command). The copies
of the operand registers are stitched into the scan chains behind their
originals, so every copy is shifted (implementation chapter, section
Operand cloning). The ECO now aims 5 ps above zero for setup and hold. The
release verdict (`signoff run --release`, SIGNOFF PASS, 29 checks with the
record) was taken at 949b4e8, which differs from 4fd4b34 in records and
documents only (`runs/release_1_2.rst`). No ECO script or metal change
outside the flow belongs to any release.

| release | built from | release verdict at | builds | record |
|---|---|---|---|---|
| 1.0 | 57becc0 | 09847dd | run 22; a clean rebuild did not repeat it | `runs/release_1_0.rst` |
| 1.0.1 | 2a325a9 | df3db67 | runs 29 and 30, byte-equal databases | `runs/release_1_0_1.rst` |
| 1.1 | 9374f32 | 9aeef5f | runs 35 and 36, byte-equal databases | `runs/release_1_1.rst` |
| 1.2 | 4fd4b34 | 949b4e8 | run 39 | `runs/release_1_2.rst` |

A release is rebuilt with `git checkout COMMIT` and `make signoff
SIGNOFF_FLAGS=--record` in an empty build folder, at the thread counts that
`flow/settings.mk` pins. Without `--record` the sign-off command compares
the figures with the `runs/signoff.csv` that the commit holds, which is the
record of the release before it: run 36 failed so on power alone (78.48
against 81.07 mW), and passed with `--record`.

![routed layout](runs/route_run39.png)

The picture is the routed four-lane block of run 39 (macros, standard cells
and signal wires, without the power grid); `runs/clock_tree_run39.png`
shows its clock structure.

| figure | release 1.1 (run 35) | release 1.2 (run 39) | target of release 1.1 |
|---|---|---|---|
| clock trees, TT, workload | 7.64 mW | 7.51 mW | at most 8.0 mW: met |
| block power as sign-off counts it | 78.48 mW | 78.53 mW | at most 79.0 mW (a goal of the sign-off configuration): met |
| clk mean register arrival at SS, ideal edge, extracted | 410.3 ps | 398.6 ps | at most 400 ps: met |
| clock delay buffers after the ECO, both clocks | 878 | 616 | at most 150: missed, listed in `signoff/pending` |
| clk register skew at SS before the ECO, extracted | 66.3 ps | 70.2 ps | at most 80 ps: met |
| clk register skew at SS and FF, final | 59.4, 63.8 ps | 58.2, 55.0 ps | at most 50 ps: missed, listed |
| setup slack at SS | +3.3 ps | +5.5 ps | at least +5 ps: met |
| hold slack at SS and FF | +11.6, +3.2 ps | +22.1, +5.3 ps | at least +10 and +5 ps: met |
| hold buffers (SRAM inputs, scan links at leaf changes, port paths, other with scan links within a leaf) | 5,050 (2,047, 924, 256, 1,823) | 4,631 (1,953, 768, 263, 1,647) | counted |
| static IR drop, VDD and VSS | 2.41%, 1.71% | 2.11%, 1.42% | at most 3% (limit) |
| clock-pin slew at TT | 35.1 ps | 39.6 ps | at most 60 ps (limit) |

Power is 0.05 mW above release 1.1's, and the routed skew before the ECO
3.9 ps higher; the front end holds 129 more flops, and the lane zone mapped
to 167 more cells with its RTL unchanged. Three clock structures were tried
for the missed targets: a centre-fed trunk (run 31,
`runs/tree_trial_run31.rst`), ten tree-stage trials judged at global route
(run 32, `runs/tree_trials_run32.rst`) and the structure as built (run 34,
`runs/signoff_run34.rst`). Each missed target is listed in
`signoff/pending` with its best figure and cause, which holds no sign-off
item.

Release 1.0 is run 22's database, built from 57becc0. A clean rebuild of
57becc0 did not repeat it: it gave SIGNOFF FAIL on slack, because the
clock-tree stage ended with `optimize_mirroring`, whose result depends on
the session's memory layout, and because the ECO judged its result with
port references from before its own clock changes
(`runs/repeatable_builds.rst`). Release 1.0.1 (2a325a9) builds without that
mirroring, with an ECO that repeats its repair on extracted timing in both
modes until no endpoint misses and no pin is over a limit, and with a finish
stage that stops on any such pin (`runs/release_1_0_1.rst`).

## Targets and results

Every figure below is from run 39 (`runs/signoff_run39.rst`), `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of 4fd4b34 with an empty build
folder, run once without a stop, unless the row says otherwise.
`runs/signoff.csv` is the record that this run's `signoff run --record`
wrote. The commits after 4fd4b34 change records and documents only, nothing
that the build reads.

| target | specification | measured in run 39 | check |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass (frozen, antenna, rebuilt, levels, faults and record not applicable) | sign-off |
| core clock at SS, 5% OCV, 28 ps uncertainty | setup slack of 0 or more at 941 ps | +5.5 ps at SS, +126.3 ps at TT, +176.1 ps at FF | sign-off `slack` |
| hold at SS and FF | hold slack of 0 or more | +22.1 ps at SS, +5.3 ps at FF | sign-off `slack` |
| scan shift at 100 MHz | setup and hold of 0 or more | +4,676.2 ps of setup at SS, +5.3 ps of hold at FF | sign-off `slack` |
| clock skew | at most 80 ps | clk registers 58.2 ps at SS, 55.0 ps at FF; aclk 7.0 ps at FF (sign-off's own skew figure: 55.0 ps) | `make check-layout` |
| port register skew | within 47.1 ps of the mean port arrival | 17.0 ps (clk), 3.4 ps (aclk) at SS | sign-off `clocks` |
| clock-pin slew at TT | at most 60 ps | 39.6 ps, 0 of 11,240 pins over | sign-off `clocks` |
| slew and capacitance | at most 320 ps, Liberty's capacitance | 0 pins over, at most 299.0 ps at SS and 279.8 ps at FF | sign-off `electrical` |
| static IR drop | at most 3% per rail, 3 mW an SRAM | 2.11% (14.8 mV) on VDD, 1.42% on VSS | sign-off `ir` |
| DRC, LVS | no error class beyond a stock block's | none beyond the stock classes, and pass | sign-off `drc`, `lvs` |
| RTL against the final netlist | equivalent | pass: 11,414 of 11,530 register next states and all 1,364 SRAM inputs proved; the other 116 rest on 64 random runs of 20,000 cycles instead of a proof; `scan_en` held at 0 | sign-off `rtl` |
| operand fanout after cloning | at most 24 loads | 24 at most (840 registers, 69 copies) | `make check-layout` |
| scan shift through every chain | no wrong or unknown bit | 16 chains, core chains of 728 to 771 flops (5.9% apart) and 239 flops, 0 wrong or unknown bits | `make scan-shift` |
| four-state reset | no control output unknown after reset | none unknown from cycle 6 on the final and the synthesized netlist | `make reset-x` |
| 256-QAM element rate | at most 183 cycles an element | 128 cycles | bench `test=workload` |
| lane latency | at most 10 cycles, equal to the model | 9 cycles, equal | lane unit test |
| lane slack by stage | reported for the hand-off | every stage positive, stage 4 lowest at +5.5 ps at SS | `make handoff` |
| size | 82,000 cells, corrected from a first estimate of about 49,000 | 83,689 cells after synthesis | sign-off `size` |
| die area | at most 44,233 um2, never grows | 44,232 um2 (413.69 x 106.92 um), fixed since RTL freeze | sign-off `goals` |
| SLVT share | at most 32% of cells | 14.9% routed | `make check-layout` |
| starting utilisation | 54% | 54.92% at the floorplan, within the own check's 1 point; 56.64% routed | `make check-layout` |
| routing | signals at or below M7, no DRC marker | M2 to M7, 0 router violations, 557,852 um of wire | sign-off `routing` |
| power at the workload, TT | reported | 78.5 mW, of which 47.9 mW the SRAMs, counted twice (about 55 mW with each SRAM once at 3 mW), clock trees 7.5 mW | sign-off `power` |
| testbench | every LLR and beat cycle equal to the model | 16 of 16 items pass | sign-off `bench` |
| coverage | 90% of lines and branches | 100% of both | sign-off `coverage` |
| mutants | 85% in all, 70% in control logic | 30 of 30, 20 of 20 | sign-off `mutants` |

In run 39 the ECO's first round read -24.5 ps of setup at SS (40
endpoints), -7.9 ps of hold at FF, a clk register skew of 70.2 ps and no pin
over a limit on its extracted database. It removed 4 leaf delay buffers to
bring the clock leaves together, inserted 1 buffer on 4 nets for slew and 21
hold buffers, and resized cells; its second round read no miss: +5.5 ps of
setup, +5.3 ps of hold at FF, skew 58.2 ps.

## RTL freeze

The RTL is frozen at commit 75b677b. Two changes have followed. Release 1.2
binds a start to its slot in the cycle after the slot's first RE is taken
(037a0b3 and 5da4937), which the interface chapter specifies. Earlier, at
471103a, after run 18: the DMRS generator registers n_id alone and appends the
constant 1 of its odd identity where the product is formed, so that
synthesis can turn constant register bits into constants and the `rtl` check
still pairs every register (`doc/implementation.rst`, section Synthesis). At freeze the synthesized standard cells
take 10,947 um2 (11,742 um2 after scan replacement) and the eight macros
11,539 um2. With the starting utilization of 54% and the floorplan's height
rule (the larger of 94 um and the height for an aspect ratio of 4, in whole
rows, plus up to seven rows to put the bank on the macro pin grid), the core
is 411.53 x 104.76 um (43,112 um2, aspect ratio 3.93) and the die
413.69 x 106.92 um. The outline is now fixed (`CORE_SIZE`). Synthesis at
471103a gives 11,876.8 um2 of standard cells after scan replacement and
fills the core to 54.69% at the floorplan with the taps (55.31% in run 18).

## What is closed and what is open

Closed: the specification with its interface and unit chapters, the
bit-exact and cycle-exact model, the full RTL at `LANES = 4`, the top-level
testbench with twelve runs against the model at full line and branch
coverage, the unit testbenches, the constraints for both modes, the flow from
synthesis to GDS with the ECO, the hand-off views and their check as the top
would read them (`runs/handoff_run39.rst`), the project's own checks, and
releases 1.0, 1.0.1, 1.1 and 1.2 (`runs/release_1_0.rst`,
`runs/release_1_0_1.rst`, `runs/release_1_1.rst`, `runs/release_1_2.rst`).
The planned size is 82,000 cells, corrected from a first estimate of about
49,000 after synthesis at four lanes. Three lanes would give 76,969 cells but
hold `elem_ready` low for 1.53 symbols in every slot after the first at the
carrier's rate with DMRS in symbols 3 and 10 (`runs/synthesis_lanes.rst`).

Open:

- Release 1.1's own targets that three clock structures missed (runs 31,
  32 and 34) and that release 1.2 still misses are listed in
  `signoff/pending` with their best figures and causes: the clock delay
  buffers after the ECO (616 in run 39 against 150) and the final clk skew
  (58.2 ps at SS and 55.0 ps at FF against 50). The derived H-tree and the
  gate copies at the leaf clusters (implementation chapter, section Clock
  structure of release 1.1) were not built; the tree as built keeps the
  west-fed spine with ribs (same section, As built). `aclk` is matched to
  `clk` at SS only: in run 39's views it reaches its registers 6.2 ps after
  `clk` at SS and 12.6 ps before it at FF. The SRAM clock pins keep release
  1.0.1's join, which was not chosen for the read paths.
- Release 1.2 was built once (run 39); a second build of 4fd4b34 was not
  made, so its repeatability rests on the flow's earlier pairs of builds.
- Power in run 39 is 0.05 mW above release 1.1's (78.53 against 78.48 mW).
  The lane zone, whose RTL did not change, mapped to 167 more cells: the
  mapping of one unit follows the elaboration order of the whole design.
- The `ICGx4` gate's model for the gate-level checks
  (`tests/gate/models`) repeats the model of the `ICGx1` gate in the locked
  testbench, which cannot serve both.
- Repeatability: two builds of one commit at the pinned thread counts now
  write the same databases at every stage (runs 27 and 28, runs 29 and 30,
  and runs 35 and 36); the SPEF and GDS files differ only in their date
  fields, and in runs 35 and 36 the hand-off SDC files list two
  `set_timing_derate` lines in a different order. This was shown on one machine; builds on two machines were
  not compared.
- The finish stage's log read -3.9 ps of hold over both corners in run 29
  where the ECO and sign-off read +1.3 ps: it reads the constraints before
  the extracted parasitics, so its port references differ from sign-off's.
  Its reports are the flow's own; run 29's line was not traced
  to a path.
- The placement stage still runs `optimize_mirroring`. Runs 20 to 28 wrote
  the same placed database, but the command orders nets of equal length by
  their addresses there too (`runs/repeatable_builds.rst`).
- Without the mirroring at the end of the tree stage, the estimated setup
  slack there is -15.2 ps instead of run 22's +5.6 ps, and global routing
  draws 2.1% more wire; the ECO repairs what remains. A mirroring step that
  does not depend on memory addresses would win this back.
- The ECO's clock leaf balance works on leaves and leaf delay buffers; the
  tree stage itself still balances on an estimate, which routing kept within
  -12.9 to +25.1 ps by branch in run 34 (`runs/signoff_run34.rst`).
- The ECO's router left 4 end-of-line markers on M4 on run 20's database,
  which three rounds of drawing the two nets again did not clear
  (`runs/eco_route_run20.rst`).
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
