r62: the kit's extra rules on release 1.6's layout
==================================================

Release 1.7 hands release 1.6's layout over again with the kit's extra DRC
rules run on it. A release of over 10,000 cells leaves those rules out, so
the configuration ``signoff/flinders_cov_handoff.toml`` asks for them
(``[decks] extra_rules = true``) and freezes everything against release
1.6's final database. The run used the release build of r61, in which that
database and its stream were made by the input-held stage.

The first start stopped at once::

    ERROR frozen       0 of 1 items passed, 9 s
            error run: frozen.start is the final layout itself

The command refuses a start that is the same file as ``files.odb``, and a
byte copy of it as well. The start is now the final database written to
DEF, which the mask comparison already makes (``make handoff-frozen``,
``build/flow/held_masks/input_held.def``).

``signoff run signoff/flinders_cov_handoff.toml --record`` then gave::

    PASS  frozen       22 of 22 items passed, 303 s
    PASS  drc          3 of 3 items passed, 2522 s
    PASS  goals        18 of 18 items passed, 0 s
    SIGNOFF PASS flinders_cov_handoff: 31 passed; not applicable: levels, faults, record

The deck item reads ``ran 862 KLayout rules``, with no marker. The extra
rules ran in six parts side by side, each on one thread over the flat
layout. The main rules ran in tiles once four of these parts had ended,
and the check ended with part 0. The times are listed below.

.. table:: DRC parts of r62

   ==============  ==========  ======================================
   Part            Time (min)  Rules
   ==============  ==========  ======================================
   extra, part 0   35.2        front end (NWell, PWell:block, nBuLay,
                               Activ, ThickGateOx and the rest)
   extra, part 1   5.9
   extra, part 2   12.5
   extra, part 3   12.0
   extra, part 4   18.0
   extra, part 5   7.2
   main rules      about 8     in tiles, with the wells
   whole check     42.0
   ==============  ==========  ======================================

With no marker the layout stays release 1.6's. ``frozen`` found no cell
added, removed, moved or resized and no net routed again, and every layer
from Metal1 to TopMetal2 equal to the start. Setup (+0.478 ns), hold
(+0.058 ns), power (115.1 mW) and cell area (1,470,802 um2) are release
1.6's. The whole run took 42 minutes, all but a few of them in DRC.

Not run: the density rules (r63 measures them) and the stricter antenna
deck.
