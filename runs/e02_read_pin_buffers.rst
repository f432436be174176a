e02 to e06: repairs beyond sizing in the ECO, not adopted
=========================================================

Run e01 left 34 SRAM read-data pins over their 64 fF limit at sign-off,
because placement draws the capture registers 200 to 360 um away from their
pins. These three runs of the ECO on r22's routed database put a
``sg13g2_buf_4`` at each read pin whose loads lay beyond a set distance, so
that the pin would drive only that buffer. They also buffered the two
``scan_out`` ports left without one and ran ``repair_design`` on the sign-off
command's parasitics.

======= ================================ ============ ===========================================
Run     Change                           Pins         Outcome
======= ================================ ============ ===========================================
e02     buffers beyond 60 um             141          ECO global route stopped (GRT-0232)
e03     beyond 180 um, global route      80           first detailed route clean, 37 antenna
        allowed to leave overflows                    violations, second pass refused (DRT-0352)
e04     as e03, antennas repaired on     80           24 diodes placed, then no progress for 40
        the global routes first                       minutes in antenna repair; stopped
======= ================================ ============ ===========================================

The tool's lines::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    [INFO GRT-0012] Found 37 antenna violations.
    [ERROR DRT-0352] Input route guides are congested.

Every distance that caught the 34 pins (all of them reach 202 um or more on
r22) put 80 or more buffers into the pin rows of the bank channels, where
the router has the least room. Two more runs dropped the read-pin buffers
and kept the rest:

======= ================================ ============ ===========================================
Run     Change                           New cells    Outcome
======= ================================ ============ ===========================================
e05     ``scan_out`` buffers and         185          ECO global route stopped (GRT-0232)
        ``repair_design`` only
e06     as e05, global route allowed to  185          detailed route clean, 19 nets over the
        leave overflows, one detailed                 antenna rule, setup -2.10 ns by the flow's
        route                                         extraction (e01: -0.42 ns)
======= ================================ ============ ===========================================

``repair_design`` on the command's parasitics found 40 capacitance and 9 slew
violations and added only 6 buffers. e01's 161 new cells had routed within
the incremental global route's capacity, and 185 did not. The detours of
e06's congested route cost 1.7 ns on the bank loop. The ECO was set back to
e01's steps (commit 0c04595), and the read pins, the write-data slews and the
``scan_out`` ports stay open electrical items.
