r21: derates in the channels, worse
===================================

This run took the clock tree of r20 and set, at global routing only, Metal3
to 0.20 over each bank channel and Metal5 to 0 over each channel's west
mouth, with ``set_global_routing_region_adjustment``. The overflow rose from
60 to 160::

    Total          2518726        677172           26.89%             6 /  3 / 160

The total resource fell, so a region's derate comes on top of its layer's,
not in place of it. Run r22 set the layer derates for the router alone
instead.
