p05: drive by net length, chains cut after every repair, shorter clock tree
===========================================================================

The worst setup path of r46 ran inside lane 1 through thirty
``sg13g2_buf_1`` within 30 um (4.25 ns of its 6.45 ns). The flow's repair
on global routes had strung them, and no chain removal followed that stage.
Of the 200 worst endpoints at slow, 154 nets over 100 um lay on their paths,
53 of them driven by a drive-1 cell, such as a ``sg13g2_buf_1`` carrying a
bank's loop select over 336 um (0.52 ns) and a daisy chain of fanout buffers
from ``mat_ready`` along the north edge. In the whole layout 7,893 drive-1
cells drove nets over 100 um of routed wire (``make long-nets``,
``scripts/net_lengths.py``).

Changes
-------

Commit 57b9185 and the corrections that followed it in the same runs:

* ``flow/drivers.tcl`` sizes every net's driver for the half-perimeter of
  its pins after each repair (specification section 6.3).
* ``flow/chains.tcl`` cuts every chain of three or more repair buffers whose
  steps average under 700 um to its last buffer, and ``flow/route.tcl``
  makes the repair on global routes itself, so that the cut and the drive
  rule follow it too.
* Design repair puts a repeater on every wire over 700 um, and port buffers
  are ``sg13g2_buf_4``.
* Clock tree repeaters stand 300 um apart, and leaf buffers whose pins span
  over 150 um are ``sg13g2_buf_8``.
* ``flow/shift_hold.tcl`` repairs hold and removal in mode ``shift`` after
  the tree (specification section 3.2).

Runs
----

Each ran from synthesis to global routing at seven threads. A1 was the
first form of the drive rule, which also buffered drive-2 cells at the top
of their family on nets over 300 um. That put a buffer after 714 registers
at the clock tree, and the rule was corrected to buffer only drive-1 cells
(A2). The flow's figures at slow:

=========================================  ==========  ==========  ==========
Figure                                     r46         A1          A2
=========================================  ==========  ==========  ==========
Setup after placement repair               -0.04 ns    -0.01 ns    -0.01 ns
Setup after the tree, both repairs         -0.051 ns   -0.092 ns   -0.094 ns
Setup after global-route repair            -0.018 ns   -0.23 ns    -0.23 ns
TNS after global-route repair              not kept    -0.67 ns    -0.66 ns
Registers' mean clock arrival, slow        3.501 ns    2.852 ns    2.852 ns
Shift hold at fast, flow, before / after   --          --          +0.027 /
shift repair                                                       +0.080 ns
Global-route overflow                      0           0           0
Drive-1 cells on nets over 100 um, after   --          468         468
placement rule
=========================================  ==========  ==========  ==========

The chain cut removed 60 buffers in 2 chains at placement and 85 in 3 at
the tree, and found none after the repair on global routes. The drive rule
resized 6,272 cells at placement, 2,360 of them registers.

Every one of the 30 worst endpoints after the repair on global routes lies
in a product lane, the first stage (element registers to the partial
products) or the second (partial products to the lane's output), and the
repair stopped there::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    -0.227  lane 1 imag_real_low -> out_imag
    -0.193  element_b -> lane 0 real_imag_low

The bank loops and ``mat_ready`` left the worst paths. The lane paths are
deep: the first above passes 30 cells, about 6.4 ns of cell delay, over
800 um of the west half.

Decision
--------

The drive rule, the chain cut, the tree settings and the shift-mode repair
are kept. The registers' drive-2 twins cost 21,400 um2 at the tree in A1
against 13,600 um2 of growth in all, so registers take drive 2 only from
200 um (commit 0847fb9, run r47). The lanes' logic depth is taken up in
run r48.
