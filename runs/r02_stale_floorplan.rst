r02: placement on a stale floorplan
===================================

The second run followed the change of ABC's target. Synthesis ran again, and
the placement reported exactly the figures of r01 (setup WNS -3.131 ns, TNS
-469.283 ns), which a new netlist cannot give.

Cause
-----

The databases showed the floorplan from r01 under the new placement::

    2_floorplan.odb    19:19:40
    1_2_yosys.v        19:51:15
    3_3_place_gp.odb   19:55:24

The stage hashes chained correctly from synthesis to placement, but the
global placement target depended only on its own hash, and no target asked
for the floorplan database. The floorplan hash was therefore brought up to
date without the floorplan being made again.

Fix
---

Each stage's database now also depends on the database of the stage before
it (``Makefile``). A stage still reruns only when the content of its inputs
changes, since a database is only rewritten when its stage runs. Nothing else
was decided from this run, and its timing figures are not counted.
