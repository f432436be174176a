r11: first global route without overflow, first detailed route
===============================================================

This run took commit 03c5fd8 from synthesis to the layout stream: the second
review's fixes, the raw-buffer select registered per section, and the
mapper's target at 4.5 ns.

Clock tree
----------

Setup after the tree was much closer than in r10, and hold was met::

    Buffers in local chains: 105
    [INFO RSZ-0032] Inserted 1719 hold buffers.
    slow setup WNS -0.309 TNS -9.722 hold WNS 0.063 TNS 0.000
    fast setup WNS 1.969 TNS 0.000 hold WNS 0.049 TNS 0.000

Two groups of endpoints failed. Bank 1's sums (-0.31 ns) still had a 25-bit
add about 25 gates deep, so the lower target had not changed the mapping.
The access register's read-back field (-0.31 ns) took the schedule macro's
output with no capture register between, against a macro clock 0.67 ns later
than the register's::

    u_accumulation.u_issue.u_sched.u_ram/A_CLK      3.561  (clock arrival)
    u_accumulation.u_issue.u_sched.u_ram/A_DOUT[24] 9.137
    u_control.hold_access[35]/D                     9.888
    slack (VIOLATED)                               -0.309

Global and detailed route
-------------------------

Global routing converged with no overflow, the first run to do so, and the
antenna repair that follows it cleared 139 violations. Repair on the global
routes left setup at -0.55 ns (TNS -18.63 ns) and hold at +0.02 ns.
Detailed routing took 15 minutes and ended with no violation. The antenna
repair after it then found 20 violations and could not place 35 of its
diodes, because the fill placed ahead of the router had taken every site::

    [INFO GRT-0012] Found 20 antenna violations.
    [INFO DPL-0034] Detailed placement failed on the following 35 instances:
    [ERROR DPL-0036] Detailed placement failed.

Fix
---

Fill went back to the flow's step after routing (commit e803c74), and the
detailed route of this run was repeated from its global route with the fill
hook cleared on the command line (r11b). The schedule word is now captured
whole at the macro and the read-back taken from that register, and the
bank's add was split into halves (commit 80e9b4b, run r12).

=================== ================ ================
Figure              r10              r11
=================== ================ ================
Setup WNS, tree     -0.808 ns        -0.309 ns
Setup TNS, tree     -11.999 ns       -9.722 ns
Hold WNS, fast      +0.049 ns        +0.049 ns
Global route        12 overflows     0 overflows
Setup WNS, GRT      not reached      -0.55 ns
Detailed route      not reached      0 violations, 15 min
=================== ================ ================
