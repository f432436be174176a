r22: more of Metal3 and Metal5 for the router
=============================================

This run took the clock tree of r20 and gave the global router alone Metal3
at a derate of 0.30 (0.40 before) and Metal5 at 0 (0.05 before), in a hook
ahead of global routing (``flow/channels.tcl``). The placer still reads the
derates of ``fastroute.tcl``.

Global routing ended in 412 seconds with no overflow::

    Metal3          629307        291608           46.34%             0 /  0 /  0
    Metal5         1059553        123016           11.61%             0 /  0 /  0
    Total          2677042        664982           24.84%             0 /  0 /  0

Repair on the global routes went from -0.756 to -0.554 ns in 32 endpoints,
now on a product lane's output register rather than the bank loop, and the
stage ended at setup -0.59 ns, hold -0.03 ns and TNS -7.50 ns. Antenna repair
placed 36 diodes and left none.

Detailed routing and sign-off
-----------------------------

Detailed routing was stopped once while r24 was started, and taken up again
from the same global routes when r24 overflowed. It ended in 23 minutes at
eight threads with no violation. The flow's final report reads setup
-0.63 ns (TNS -23.87 ns). This layout is the one of record; the whole
sign-off run on it is recorded in ``runs/signoff.csv`` and its misses in
``signoff/pending``.

=========================== ============= =============
Figure                      r20           r22
=========================== ============= =============
Global route overflow       60            0
Global route time           728 s         412 s
Setup after global route    not reached   -0.59 ns
TNS after global route      not reached   -7.50 ns
=========================== ============= =============

On the final netlist of this run, ``make scan-shift`` pushed a pattern
through all eight chains (11,760 scan flip-flops, 9 checks passed) and
``make four-state`` found every control output known after reset (8 checks
passed). ``r22_paths.rst`` has the worst setup and hold path of each mode
and corner from the sign-off run (``make paths RUN=r22``).

======================= ===================================
Sign-off figure         r22
======================= ===================================
Setup, slow, func       -1.050 ns, 173 endpoints
Setup, typical, fast    +1.571 ns, +2.365 ns
Hold, fast, typical     -0.027 ns, -0.017 ns
IR drop                 0.13% (1.57 mV)
Power, workload         153.6 mW
DRC, LVS, antennas      clean, with the main rules
Bench on final netlist  6 of 6 runs pass
======================= ===================================
