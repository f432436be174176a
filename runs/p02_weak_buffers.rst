p02: repair without sg13g2_buf_1
================================

The worst setup path of r45 passed two ``sg13g2_buf_1`` on long nets at
about 1.1 ns each (``r45_paths.rst``). This run tried to keep the weakest
buffer out of repair. It took the global placement of r46
(``3_3_place_gp.odb``, commit 6818fd4) through design repair, detailed
placement, the clock tree stage and global routing with its repair, at
seven threads, with ``sg13g2_buf_1`` added to the flow's list of cells not
to use::

    make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=... NUM_CORES=7 FLOW_VARIANT=b1 \
      "DONT_USE_CELLS=sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1" \
      do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts do-5_1_grt

Buffers outside the clock tree were counted on each global-route database.

==============================  ===========  ===========
Figure at global route          r46          p02
==============================  ===========  ===========
``sg13g2_buf_1``                8,616        8,306
``sg13g2_buf_2``                2,666        2,869
``sg13g2_buf_4``                461          431
``sg13g2_buf_8``                209          281
Setup WNS at slow, after the    -0.018 ns    -0.079 ns
stage's repair
Setup WNS at slow after the     -0.051 ns    -0.000 ns
clock tree stage
==============================  ===========  ===========

Only 310 of the 8,616 ``sg13g2_buf_1`` cells left. Most of them come from
synthesis and the tie and fanout buffering before this stage, which the
list does not reach, and the setup figures moved within the spread seen
between runs of one flow. The setting was therefore not taken into the
flow. A limit that works on the long nets themselves, by length or load in
design repair or in synthesis, was not tried.
