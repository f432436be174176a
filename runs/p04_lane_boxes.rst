p04: product lanes held at their banks' mouths
==============================================

Run p03 found that the placer cannot hold a lane in a region. This run took
the other way of ``flow/lanes.tcl``: after global placement each lane's
registers and its two element registers (266 to 268 cells) are moved into a
300 x 300 um box at the west mouth of the bank's channel, in the order that
the placer gave them, held there (``FIRM``), and global placement is run
again from the present places around them. The run was commit 2c5b192 with
``LANE_REGION = 300`` and the corrected ``flow/lanes.tcl``, at seven
threads, from synthesis to the clock tree. Run A is the same commit without
the boxes.

Result
------

The lanes came together as intended. The placed database's lane report
(``make lane-report``, distances between the groups' mean places)::

    Lane   element to first    first to second  second to capture
    0                   108                 72                572
    1                    56                108                520
    2                   141                 95                513

against 239 to 471, 210 to 568 and 519 to 1,239 um in r46. Setup did not
follow. The flow's own figures at slow:

==================================  ==============  ==============
Figure                              A, no boxes     p04, boxes
==================================  ==============  ==============
Setup after placement repair        -0.01 ns        -0.28 ns
TNS after placement repair          -0.01 ns        -1.31 ns
Setup after the clock tree          -0.094 ns       -0.388 ns
TNS after the clock tree            -0.161 ns       -2.476 ns
Hold after the clock tree, fast     +0.079 ns       +0.072 ns
==================================  ==============  ==============

The worst paths of the placed database are inside the lanes, element
registers to the first stage and first to second stage::

    -0.279  lane 0 real_real_high -> out_real
    -0.266  element_b -> lane 1 imag_imag_low
    -0.122  element_b -> lane 0 real_imag_low

The second-stage path of lane 0 runs through about 25 gates with 6.4 ns of
cell delay, all within 350 um. The box at the channel mouth is shared with
the bank's B0 and B1 logic and the raw-buffer sections, and the lane's
cells are spread over it, so the compact lane gains less wire than the
crowded mouth costs. With the crossing moved to the element select the
lanes lose the slack that they had.

Decision
--------

The boxes are not taken: ``LANE_REGION`` stays empty. The run was stopped at
global routing to free its threads for the candidate run r47. The lanes stay
with the placer, and their long wires are handled by the drive rule and the
chain removal of specification section 6.3. The lanes' own logic depth,
about 6.4 ns in each product stage, is what leaves them near the top of the
worst paths.
