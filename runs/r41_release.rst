Release 1.0: the release run on the layout of r41
=================================================

The release run took the checkout in which r41 was built, at commit
8a0bf8d, whose flow inputs equal those of b43dc47, so no stage of the flow
was redone. It ran ``signoff run signoff/flinders_cov.toml --release`` and
then ``make handoff`` and ``make handoff-check``.

Verdict
-------

The command's last line::

    SIGNOFF FAIL flinders_cov (not signed off): 30 passed; failed: slack;
    not applicable: frozen, levels, faults

Under the release bars an open item fails, so the setup miss of r41 (-0.347
ns at slow on 8 endpoints of the lanes' first multiplier stage) reads as a
failure where the run of r41 read it as open. Every other check passed,
``record`` among them, whose figures lie within 2% of those recorded at
commit d227df6.

Routed release tests
--------------------

The sign-off command's ``gatesim`` check runs every bench run on the
synthesized netlist (``1_synth.v``) and on the final netlist, which it
writes from the ECO's database, each from three random start states and
from all ones, with the cells' Liberty functions and no delays. Each run is
self-checking and compares every output beat and status value bit-exact
against the model. In r41 and in the release run all 16 items passed,
among them the two that the routed release asks for by name:

=========================  ================================================  =====================
Run                        What it drives                                    Final netlist
=========================  ================================================  =====================
``+test=same_lag``         same-lag hits on consecutive beats in every bank  pass, 4 starts
``+test=workload``         sustained input at the full snapshot rate,        pass, 4 starts
                           26 cycles a snapshot
``+test=bank_spacing``     the same word 1 to 7 cycles apart in every bank   pass, 4 starts
=========================  ================================================  =====================

The project's own gate-level runs of those cases were not made, since the
command's run covers them by name on the final netlist.

Hand-off
--------

``make handoff`` built the ten views from the ECO's layout of r41 in 4.5
minutes, and ``make handoff-check`` passed all 36 of its items, with both
plain constraint files reading back without a warning. The check found 278
signal pins alike in the LEF, the pin order and the layout (251 on Metal2
along the north edge, 27 on Metal3 along the west edge), ``VDD`` and ``VSS``
on TopMetal1 only, 197,564 instances and the eight SRAMs alike in the
netlist and the layout, the stream's top cell with the LEF's size, and every
port in both Liberty models with an arc, but the two clocks and the constant
``scan_en`` and ``test_mode``. The fast models' clock-to-output is 0.45 to
0.47 of the slow models'.

``make handoff-check-selftest`` then damaged one view at a time in a copy of
these views (a Liberty pair from one corner, a pin dropped, moved to another
edge or layer or out of order, a supply on another layer, obstructions
removed, a macro dropped, a stream cut short, a port or its arcs or its
clock flag removed), and the check failed on each of the 14 cases.
