Run 20: make signoff of 53673a4 and the ECO's router
====================================================

Run 20 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
53673a4 with an empty build folder and an empty home folder, started at
12:37 on 21 December on a new machine. 53673a4 holds run 19's design and
flow with the ECO fix of f93c091. Placement and the tree ran on 4 threads,
detailed routing on 12 and the ECO on 8, as in runs 18 and 19.

.. list-table:: Stages, runs 19 and 20
   :header-rows: 1

   * - stage
     - run 19
     - run 20
   * - synthesis, floorplan
     - 11,042 flops, 54.69%
     - the same
   * - placement, cloning (estimated setup)
     - +18.4, +5.9 ps
     - the same
   * - clock tree
     - 666 leaves, 989 leaf delay buffers, 2,455 hold buffers, +5.6 / +1.7 ps
     - the same
   * - global route: setup before the repair, after it, after legalisation
     - -143.7, +8.7, +8.6 ps
     - -153.5, +7.4, +6.4 ps (1,829.6 um moved, at most 21.8 um)
   * - detailed route
     - 0 violations, 545,652 um
     - 0 violations, 549,758 um
   * - ECO: setup and hold before it
     - -27.2 / -6.5 ps
     - -19.5 / -3.9 ps

The stages up to the clock tree gave the same figures as run 19 on the same
thread counts. Global routing with its repair did not: its figures and every
later one differ, on inputs whose digests are equal. The two runs ran on
different machines, and the cause was not found.

The ECO's repair resized 17 cells (3 up, 14 threshold swaps) for +3.26 ps of
setup and added 9 hold buffers (+3.16 ps); 85 cells changed and 213 nets
lost their wires.

The router stopped on a pin without an access point
---------------------------------------------------

The ECO's router stopped at the end of its first iteration::

   [ERROR DRT-1231] Pin u_qr_unit/h_held\[125\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 108 DRT-1231

The pin is the scan enable of a flip-flop that the ECO did not touch, on the
kept net ``net7461``; no cell within 1.5 um of it changed. 42f0abe starts
the router's session again with the nets of such pins drawn again too. Run
20 was taken up from the ECO with 42f0abe in the same build folder at 14:45,
and the second session passed the first iteration::

   router session 1 stopped on pins without an access point; drawn again in the next: net7461
   drawn again for a pin without an access point: net7461

The router did not converge
---------------------------

Markers by iteration of the second session's first round::

   1609 59 46 5 5 4 4 ... 4 (to iteration 31) 83 37 ... 180 169 28 ... 328 265 261 ... 261 (iteration 64)

The 4 markers from iteration 5 on lay between ``u_front_end/_01363_`` and
``u_front_end/net12682`` on M4 (end-of-line spacing), one of them a kept net
without guides, which the round cannot move. The wider rip-ups of the later
iterations raised the count to 261, all at about x = 180 to 200 um, y = 0 to
40 um, between the QR unit and channel memory bank 1. The second round drew
the 111 nets of these markers again and stayed at 265 markers from its
fifth iteration on, and the stage would have failed after that round; it was
stopped.

Shorter rounds
--------------

fb3087c ends each round after 16 iterations and allows three rounds, so that
a marker held by a kept net reaches the next round early. Run 20 was taken up
again from the ECO with fb3087c at 16:25. The repair repeated its changes,
the first router session stopped on the same pin, and the second session's
rounds ended::

   round 1: markers: 4      (iterations 0 to 15)
   round 2: 2 nets drawn again, markers: 4
   round 3: 2 nets drawn again, markers: 4
     Lef58SpacingEndOfLine on M4: 1
     Lef58EolKeepOut on M4: 3
     nets: u_front_end/_01363_ u_front_end/net12682
   Error: eco.tcl, 126 4 router markers left after 3 rounds, see build/flow/eco.unrouted.odb

The shorter rounds kept the count at 4 instead of 261, but drawing both nets
again with their guides did not clear the end-of-line markers at (187.76,
22.70) on M4, and the stage failed. The cause was not found: the guides of
the two nets, the tracks at that place and the cells below it were not read.
Run 20 has no routed final database and no verdict. Run 21, from a clean
checkout of 42f0abe, reached 0 markers in the ECO's first round after six
iterations (``runs/signoff_run21.rst``); a round of 16 iterations, as in
fb3087c, ends there too, since the router stops at 0 markers.
