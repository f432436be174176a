p01: clock tree buffers sized by load
=====================================

The sign-off power check of r44 read 162.3 mW on the bench's sustained
workload at typical, of which the clock network took 43.4 mW. Its instance
table put 42.0 mW of that in 4,625 ``sg13g2_buf_16`` cells, 28.3 mW of it
internal. The tree builder had no buffer list, so it chose the strongest
buffer for every level::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

A leaf ``sg13g2_buf_16`` drives a cluster of at most 8 flip-flops, about
40 fF, and its own input is 17 fF. Most buffers lie in the gated trees. A
matrix store word's 32 registers span up to 1,400 um, and the tree builder
gives each gate an H-tree over that span with repeaters every 100 um::

    [INFO CTS-0023]  Original sink region: [(591797, 1169655), (2004917, 1404015)].
    [INFO CTS-0101]  Average sink wire length 958.43 um
    [INFO CTS-0102]  Path depth 7 - 7

Runs
----

Each run took the placed database of r44 (``3_place.odb``, commit 274f98e,
whose placement inputs equal those of release 1.1) through the flow's clock
tree stage, ``flow/cts.tcl`` included, at four threads::

    make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=... NUM_CORES=4 \
      FLOW_VARIANT=A|B CTS_ARGS=... do-cts

Both runs give ``-root_buf sg13g2_buf_16``, ``-buf_list {sg13g2_buf_4
sg13g2_buf_8}`` and ``-sink_clustering_buffer sg13g2_buf_4``, and leave
out ``-balance_levels``, which the tool ignores (CTS-0132). Run A keeps the
repeaters 100 um apart, run B places them 150 um apart. The tree builder
still takes ``sg13g2_buf_16`` for the upper levels of each tree. Power is
from ``scripts/power_report.tcl`` on the stage's database, with the
activity of r44's sign-off power check and the typical cells. Every tree
buffer takes the activity of the gate or port above it. On r44's own tree
the script read 161.6 mW against the check's 162.3 mW (clock 43.5 against
43.4 mW).

Result
------

Timing is the flow's at the end of the clock tree stage, after its repair,
on placement parasitics. Insertion is the middle of early and late arrival
(``scripts/clock_report.tcl``).

=====================================  ==============  ==============  ==============
Figure                                 r44 tree        A, 100 um       B, 150 um
=====================================  ==============  ==============  ==============
``sg13g2_buf_16``                      4,625           453             914
``sg13g2_buf_8``                       109             2,921           1,971
``sg13g2_buf_4``                       0               1,332           1,332
Clock tree area (um2)                  215,681         112,306         110,809
Workload power, total (mW)             161.6           140.2           140.0
Clock network (mW)                     43.5            22.6            22.4
Registers, slow, mean (ns)             3.055           3.302 (1)       3.177
Register spread, slow (ns)             0.628           not read        0.619
SRAMs ahead of registers, slow         0.98 ns         1.0 ns (1)      1.01 ns
Setup WNS, slow, after repair (ns)     -0.213          -0.009          -0.025
Hold WNS, fast (ns)                    +0.072          +0.074          +0.074
=====================================  ==============  ==============  ==============

(1) From the stage's own log, before its repair.

Sized buffers take 21 mW out of the workload's power and halve the tree's
area, for 0.12 ns more insertion delay at the slow corner. The SRAM taps
still met their target of 1.0 ns ahead of the registers' mean. Run B is
taken into the flow (``flow/config.mk``) for its shorter insertion and
smaller area. A and B differ by less than the estimate's spread in power.

Not done here: the workload's activity is that of r44's netlist, so the
power changes of the RTL (raw-buffer bus, scaler and control gates) are not
in these figures. They are measured by the sign-off power check of the
run that carries them.
