e03: ECO routing only the nets of changed cells
===============================================

The ECO of r42 sized the scaler's weight-select paths on the sign-off
command's parasitics of the routed database, from -1.243 ns to a predicted
+0.012 ns, and then routed every signal net again. The command read
-0.698 ns on the result. This experiment ran the same ECO on the same
database (r42, commit 166c7dd) with one change: only the nets on an added,
resized or moved cell lost their wires, and the rest kept theirs.

The repair did the same work as in r42, and the router finished clean::

    [INFO RSZ-0051] Resized 28 instances: 28 up, 0 up match, 0 down, 0 VT
    ECO: 2 cells added, 81 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

The old complaint against kept wires (DRT-1010 at macro pins, r11 and r18)
did not return. The sign-off command's timing of the result
(``signoff run --only timing`` on it) was worse, though:

==============================  ===============  ===============
Figure                          every net (r42)  changed nets
==============================  ===============  ===============
Nets routed again               all              81
ECO's own extraction, slow      -0.203 ns        -0.314 ns
Sign-off, setup at slow         -0.698 ns        -0.829 ns
Failing endpoints, TNS          7, -1.307 ns     5, -1.379 ns
Electrical, parasitics          pass             pass
==============================  ===============  ===============

The 81 nets are the repaired paths themselves. With every other net fixed
in place they take the tracks that are left, which are longer than those
that a full routing gives them, so the gain of the sizing is lost either
way and more of it here. The ECO keeps routing every net.

The log also showed that ``repair_antennas`` returns true when it finds no
violation, so the ECO's antenna loop always ran three more detailed routes.
The loop now runs a round only while ``check_antennas`` reports a net.
