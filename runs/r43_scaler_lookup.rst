r43: the scaler's lookup stage
==============================

This run is ``make signoff`` at eight threads in a checkout with an empty
build folder at commit dd0ec56, which adds the scaler's lookup stage: the
weight word's fields are registered in a stage of their own before they
address the matrix store and the raw buffer (r42 missed by 0.698 ns from the
weight table's capture register through the store lookup). The checkout was
moved to commit ea74542 before the ECO stage began. That commit changes the
ECO's antenna loop (run e03) and adds the bench run ``weight_port`` to the
sign-off configuration, and no input of an earlier stage.

The flow met the scaler's path. After global routing and its repair the
flow's worst endpoint was the lanes' first multiplier stage at -0.147 ns,
and the scaler's select was not among the failing endpoints. The sign-off
command's timing of the routed database read a miss of another kind::

    fail setup/func/slow_1p08V_125C: -0.39135 ns (at least 0),
    u_readout.u_scaler.store_lag_lo[5]$_DFF_PN0_/Q to
    u_readout.u_scaler.select_store[11]$_DFF_PN0_/D; 23 of 25454 endpoints miss

The path now starts at the lookup register, and its 4.3 ns of logic are the
6-to-48 decode of the lag (2.9 ns, with ``buf_1`` cells driving up to
194 fF) and the store's AND-OR select (1.4 ns)::

    3.6416 ^ u_readout.u_scaler.store_lag_lo[5]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    5.0404 v _116261_/Y (sg13g2_nor2_1)
    6.7741 v place22661/X (sg13g2_buf_1)
    8.9756 ^ _118163_/Y (sg13g2_nor4_1)
    9.7644 v u_readout.u_scaler.select_store[11]$_DFF_PN0_/D

The ECO sized 18 cells, to a predicted +0.012 ns, and buffered seven SRAM
read pins over 58 fF and four registers on trunk nets. After it routed
every net again the command read -0.646 ns on 8 endpoints, the same path,
with the select's last gates now driving 86 and 114 fF.

SIGNOFF FAIL, 29 passed, ``record`` failed (the figures differ from r41's
record) and ``slack`` open. The project's checks passed: scan shift through
8 chains of 12,466 flip-flops, four-state and table reset.

=================================  ==============  ==============
Figure at sign-off                 r42             r43
=================================  ==============  ==============
Setup, func, slow                  -0.698 ns       -0.646 ns
Failing endpoints, TNS             7, -1.307 ns    8, -1.303 ns
Worst path                         weight decode   lookup decode
Setup before the ECO               -1.243 ns       -0.391 ns
Hold, worst corner                 +0.052 ns       +0.053 ns
Setup, typical and fast            not read        +1.638, +2.415 ns
Setup, shift, slow                 +1.273 ns       +1.304 ns
Clock slew                         119.2 ps        103.3 ps
Port register clock spread         0.296 ns        0.446 ns
Placed cells                       72,135          72,507
Power, workload                    159.7 mW        161.8 mW
IR drop                            0.10%           0.12%
DRC, LVS, antennas, electrical     pass            pass
=================================  ==============  ==============

The cause is the decode between the lookup register and the store. The fix
that followed (commit 274f98e, run r44) registers the hole ends as one-hot
selects of the store's words, so the decode moves into the cycle that
carries the weight word north and each select drives only its own word.
