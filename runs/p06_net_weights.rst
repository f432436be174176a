p06: stronger timing weights in global placement
================================================

After run p05 every one of the worst 30 endpoints at global routing lay in a
product lane, whose cells spread up to 800 um. This run doubled the placer's
weight on its most critical nets (``GLOBAL_PLACEMENT_ARGS =
-timing_driven_net_weight_max 4``, the default being about 2) on commit
0847fb9, from synthesis to global routing at seven threads, to see whether
the lanes would come together.

==========================================  ==========  ==========
Figure at slow (flow)                       r47         p06
==========================================  ==========  ==========
Setup after placement repair                -0.01 ns    -0.17 ns
Setup after the tree, both repairs          -0.094 ns   -0.166 ns
Setup after global-route repair             -0.22 ns    -0.09 ns
TNS after global-route repair               -0.65 ns    -0.26 ns
Registers' mean clock arrival, slow         2.852 ns    2.938 ns
Global-route overflow                       0           0
==========================================  ==========  ==========

Setup after global routing was better by 0.13 ns, and worse at the two
stages before it, so the change moves the result about as much as two runs
of the same flow differ. It was not taken, and the lanes' depth was taken
up in the RTL instead (run r48).
