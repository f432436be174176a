r25: Metal3 at 0.15, still overflowing
======================================

Two runs took the clock tree of r24 with the router's Metal3 derate lowered
from 0.30 to 0.15, one with the flow's repair at global routing and one
without (``SKIP_INCREMENTAL_REPAIR``). Global routing left 80 overflows, 63
of them on Metal5, where no lower derate is left::

    Metal3          789549        336107           42.57%             2 /  0 / 16
    Metal5         1059553        107484           10.14%             4 /  0 / 63
    Total          2837284        699707           24.66%             6 /  1 / 80

The run without repair then stopped in the flow's next incremental route,
which does not allow congestion::

    [ERROR GRT-0116] Global routing finished with congestion.

The other was stopped in its first incremental route. The capacity was not
the cause, so run r26 places the capture registers in the floorplan, ahead
of global placement, and leaves Metal3 at 0.30.
