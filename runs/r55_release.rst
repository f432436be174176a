r55: release run of release 1.4
===============================

This run is the release run of release 1.4. A clean clone of commit
8c2332e, which holds the record of the candidate run r54, with ``build``
linked to an empty folder, ran ``make signoff`` at the Makefile's default
of seven threads: synthesis through release 1.3's timing ECO and its
stream, the saturation-flag ECO on that layout and its stream, then the
sign-off command on both layouts side by side and the project's checks on
both. The checkout lay beside the project's other checkout, so that the
command's ``lock`` check found the lock folder.

The first sign-off of the ECO's layout did not finish
-----------------------------------------------------

``make signoff`` built both layouts and passed the sign-off of release
1.3's, but the sign-off of the ECO's layout stopped after its ``gatesim``
check, 1,040 s in, and ``make`` failed::

    PASS  gatesim      24 of 24 items passed, 1040 s
    make: *** [Makefile:706: signoff] Error 1

The kernel had ended the command's process for want of memory::

    Out of memory: Killed process 11865 (python3) total-vm:13298212kB, anon-rss:7851388kB

The cause was outside the project: beside the two sign-off runs of ``make
signoff``, the third run below (``--release``), ``make handoff`` and a
layout picture had been started in the same checkout once the ECO's stream
was written, and together they took the machine's 48 GB. ``make signoff``
was then run once more in the same checkout with nothing beside it. It
found every build target up to date, rebuilt nothing, and ran the two
sign-off runs and the project's checks again. Its lines below are that
second invocation's.

Lines
-----

::

    make signoff, release 1.3's layout:  SIGNOFF PASS flinders_cov: 31 passed; not applicable: frozen, levels, faults
    make signoff, the ECO's layout:      SIGNOFF PASS flinders_cov_status: 32 passed; not applicable: levels, faults
    signoff run --release (ECO):         SIGNOFF PASS flinders_cov_status: 32 passed; not applicable: levels, faults

``record`` passed for both configurations (19 of 19 items each), so every
figure lies within its tolerance of r54 (the ECO) and r50 (release 1.3) in
``runs/signoff.csv``. The rebuilt routed database, release 1.3's ECO and
the saturation-flag ECO's lines equal those of r51 and r54. The ECO's own
lines::

    taps: as committed
    ECO: 54 cells placed, 104 nets routed again
    ECO routed: 0 inputs under the hold margin of 0.05 ns
    ECO routed_shift: 0 inputs under the hold margin of 0.05 ns
    ECO: 0 delay cells for hold
    ECO stage: 17 minutes
    ECO final slow setup WNS 0.667 TNS 0.000 hold WNS 0.199 TNS 0.000
    ECO final loop u_accumulation.gen_lane2.u_bank2   setup 0.758

The ECO stage took 17 minutes here and 21 minutes in r54, where it ran
beside another sign-off run. The project's checks passed on both layouts::

    scan flops: 12390, on chains: 12390     (release 1.3)
    scan flops: 12400, on chains: 12400     (release 1.4)
    9 passed, 0 failed                      (scan shift, each layout)
    8 passed, 0 failed                      (four-state, each layout)
    TABLE RESET PASS                        (frozen and patched RTL)

Hand-off
--------

``make handoff handoff-check handoff-compare`` built the ten views from the
ECO's layout. ``handoff-check`` passed 36 of 36 items, among them 278
signal pins alike in the LEF, the pin order and the layout, 200,855
instances alike in the netlist and the layout, and fast clock-to-output at
0.44 to 0.45 of slow in the Liberty models. ``handoff-compare`` wrote the
LEF and pin order of release 1.3's layout with the same scripts and found
both equal::

    PASS flinders_cov.lef equals release 1.3's
    PASS flinders_cov_pins.csv equals release 1.3's

To see the comparison fail, a copy of release 1.3's LEF with the first
pin's rectangle moved by 0.48 um was compared in its place::

    FAIL flinders_cov.lef differs from release 1.3's
    PASS flinders_cov_pins.csv equals release 1.3's
    make: *** [handoff.mk:125: handoff-compare] Error 1

Figures
-------

.. table:: Figures at sign-off, r55

   ==================================  ==========================  ==========================
   Figure                              Release 1.4 (ECO)           Release 1.3
   ==================================  ==========================  ==========================
   Setup, func, slow / typ / fast      +0.478 / +1.789 / +2.479    +0.575 / +1.790 / +2.480
   Hold, func, slow / typ / fast       +0.227 / +0.122 / +0.058    +0.227 / +0.121 / +0.058
   Setup, shift, slow                  +2.400 ns                   +2.401 ns
   Removal of ``rst_n``, shift, fast   +0.216 ns                   +0.216 ns
   Clock slew at typical               94.6 ps                     94.6 ps
   Port registers from the mean, slow  0.343 ns (func), 0.572      0.343 ns (func), 0.572
                                       ns (shift)                  ns (shift)
   Placed cells                        67,535                      67,465
   Cell area                           1,446,184 um2               1,444,946 um2
   Power, workload at typical          115.1 mW                    115.0 mW
   IR drop                             0.08% (0.91 mV)             0.08%
   Cells added, nets rerouted          54, 165                     --
   Coverage, lines and branches        99.82%, 98.42%              99.82%, 98.39%
   Mutants, all and control            100.0%, 90.0%               100.0%, 90.0%
   ==================================  ==========================  ==========================

The worst path of each mode and corner on the ECO's layout is in
``r55_paths.rst``. The layout picture ``layout.png`` is this run's ECO
layout. Not run: the kit's extra DRC rules, the density check and the
stricter antenna deck.
