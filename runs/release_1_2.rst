Release 1.2
===========

Release 1.2 of Gimhaero-MLD is the database of run 39
(``runs/signoff_run39.rst``): ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of 4fd4b34 with an empty build folder and an empty HOME,
which gave SIGNOFF PASS and passed every own check, and wrote
``runs/signoff.csv``. Only one build of 4fd4b34 was made.

The release differs from release 1.1 (``runs/release_1_1.rst``) in three
places. The front end binds a start to its slot in the cycle after the
slot's first RE is taken at the element port, from its own count of the
REs at the port, and keeps the slot's configuration in a bound set until
the slot is activated (interface chapter, sections Element port, Start
command and Bus reset alone). The clone stage stitches the copies of the
operand registers into the scan chains behind their originals, and the tree
stage links them like any other flip-flop. The ECO's setup and hold repair
aims 5 ps above zero. The outline, the macro and pin placement, the clock
structure, the constraints and the limits are those of release 1.1. The
top-level vectors and the front-end unit cases were regenerated from the
model, and the locked testbench is unchanged. No ECO script or patch
outside the flow belongs to this or any earlier release.

The release verdict was taken in a run of its own on run 39's build folder
with a checkout of 949b4e8, which differs from 4fd4b34 in records,
documents and ``runs/signoff.csv`` only::

   signoff run signoff/gimhaero_mld.toml -D flow=build/flow --out build/signoff/release -j 8 --release

It ran from 20:43 to 21:08 UTC on 23 December and gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 480 s
   PASS  mutants      2 of 2 items passed, 1442 s
   PASS  drc          3 of 3 items passed, 1509 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS gimhaero_mld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(excerpt), with ``"release": true`` in its ``report.json``. A first start
of the same command was stopped after its lock check, because the checkout
had not moved to 949b4e8.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 35)
     - release 1.2 (run 39)
   * - power as sign-off counts it
     - 78.48 mW
     - 78.53 mW
   * - setup slack at SS
     - +3.3 ps
     - +5.5 ps
   * - hold slack at SS and FF
     - +11.6, +3.2 ps
     - +22.1, +5.3 ps
   * - clk mean register arrival at SS, ideal edge
     - 410.3 ps
     - 398.6 ps
   * - clk register skew at SS and FF, final
     - 59.4, 63.8 ps
     - 58.2, 55.0 ps
   * - clock delay buffers, both clocks
     - 878
     - 616
   * - static IR drop, VDD and VSS
     - 2.41%, 1.71%
     - 2.11%, 1.42%
   * - synthesized cells, cell area
     - 83,172, 12,682.4 um2
     - 83,689, 12,716.4 um2
   * - wire
     - 552,240 um
     - 557,852 um

``make top-check`` passes on run 39's views at SS and FF
(``runs/handoff_run39.rst``).
