r18: the frozen RTL routed
==========================

This run took commit c49aaa6 (the frozen RTL, chains ending on status
counter bits) from synthesis to the layout stream at eight threads, in 150
minutes. It is the first routed layout of the frozen RTL.

Flow figures
------------

Setup repair after detailed placement left -0.20 ns. After the clock tree::

    [INFO RSZ-0032] Inserted 1558 hold buffers.
    slow setup WNS -1.088 TNS -67.347 hold WNS 0.053 TNS 0.000
    fast setup WNS 1.984 TNS 0.000 hold WNS 0.047 TNS 0.000

Global routing ended with no overflow. Its repair took 818 seconds, from
-1.576 to -0.876 ns, and antenna repair went from 158 violations to none
with 66 diodes. The detailed router ended with no violation. The flow's
final report reads setup -1.06 ns (TNS -89.0 ns) on bank 1's sums, and fast
hold -0.11 ns at bank 2's real macro (``B_ADDR[4]``).

Sign-off command
----------------

A run of the sign-off command on this layout (all checks, outside the
record) found what the flow did not:

================================ ===================================================
Check                            Result
================================ ===================================================
setup, func, slow                -1.639 ns, weight read register to the scaler's
                                 select, 192 endpoints
hold, func, fast                 -0.085 ns at bank 2's ``B_ADDR[4]``, 56 endpoints
hold, func and shift, typical    -0.037 ns on a raw-buffer scan path
slew and capacitance             49 pins over slew at slow, 37 macro read-data
                                 pins over 64 fF
port buffers                     ``scan_out[7]`` met its register directly
``size``, ``equiv``              no ``1_synth.v``: ``make gds`` did not build it
================================ ===================================================

The command extracts with the kit's nominal rules and scales capacitance by
1.12 at slow and 0.88 at fast, with cut resistances ten times the platform's,
while the flow estimated with the platform's values. Runs r23 to r27 tried
that scaling in the flow, with repair margins, capture registers at their
pins and buffers at the ``scan_out`` ports, and none of them routed. ``make
signoff`` now builds ``1_synth.v``.
