Gate copy trial: equiv and rtl on a cloned clock gate
=====================================================

Release 1.1 plans copies of the lane and LLR clock gates at their leaf
groups, and the RTL does not change for them. Before any tree is built
that way, the sign-off's ``equiv`` and ``rtl`` checks were run on a final
netlist with one such copy, to see whether they pair the registers behind
it with the RTL's and the synthesized netlist's.

``scripts/gate_copy_trial.py`` (4797953) took run 29's final database,
added one copy of ``u_lane_zone/llr_gate.u_icg`` (``ICGx1``) with the
clock, enable and scan enable of the original, and moved onto it the ten
registers of the first clock leaf below the gate::

   u_lane_zone/llr_gate.u_icg_copy1 clocks 10 registers taken from clock_delay987_out, such as u_lane_zone/llr_unit.running_minimum\[121\]$_SDFFCE_PN1P_

The two checks then ran alone on that database, with run 29's
synthesized netlist, from 18:14 to 18:20 UTC::

   signoff run signoff/gimhaero_mld.toml --only equiv,rtl -D flow=<trial folder> --out <trial folder>/signoff -j 4

   PASS  equiv        6 of 6 items passed, 64 s
   PASS  rtl          7 of 7 items passed, 319 s

``equiv`` proved the clocks and edges of 11,119 of 11,119 registers and the
next states of 11,140 of 11,140 equal to the synthesized netlist, and
``rtl`` the clocks and edges of 11,171 of 11,171 registers equal to the
RTL, the same counts as on run 29's own database. The ten registers behind
the copy were therefore paired, and a copied gate needs no setting in the
sign-off configuration.

Not tried: more than one copy of a gate, copies of the other gates, and
copies made by the tree stage itself. The trial database was not placed
legally or routed; only these two checks read it.
