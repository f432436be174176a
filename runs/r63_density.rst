r63 and r64: density and fill trial on release 1.6's layout
===========================================================

Release 1.6's stream carries the kit's filler cells in the rows and no
metal or active fill. The kit's density rules were run on it with the
scratch configuration ``signoff/flinders_cov_fill.toml`` (``[decks]
density = true``, extra rules off), and then on a filled copy. The runs
used the release build of r61. Every global and windowed density rule is
judged here on the block alone, so each figure is a measurement and not a
verdict on the chip, whose own fill and windows decide.

r63: density of the stream
--------------------------

``signoff run signoff/flinders_cov_fill.toml --only drc --out
build/signoff_density`` took 12.8 minutes, of which the density deck took
9.4. Its report::

    Activ      Density % = 35.73%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 23.24%  [Min = 15.00%]
    Metal1     Density % = 28.65%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 14.03%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % =  8.23%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

and it broke the global rules of Metal1 to Metal5, TopMetal1 and TopMetal2
and the 800 um window rules of Metal1 to Metal5::

    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    fail rule/M2Fil.h: 14 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'

Activ passed its global rule (35 to 55%) and its 800 um windows (25 to
65%), and GatPoly its global rule.

r64: fill trial
---------------

The kit's filler fills only inside a seal ring and can't leave TopMetal2
out while it fills TopMetal1, and the SRAM layouts carry no no-fill marker
(DR-72, DR-73). ``make fill-trial`` (``scripts/fill_trial.py``) therefore
adds to a scratch copy a ring on ``EdgeSeal`` around the die, a TopMetal2
no-fill box over it and no-fill boxes over the SRAMs on Activ, GatPoly and
Metal1 to Metal4, runs the kit's three fill macros side by side, and copies
only their fill shapes (datatype 22) flat into the top cell of a copy of
the release stream. Fill keeps 1 um from the die edge. The Activ and
GatPoly step took 10.7 minutes and 11.8 GB, the metal step 2.5 minutes and
TopMetal1 6 seconds. A second run gave the same fill on every layer.

.. table:: Fill shapes of r64

   =========  =======  ===================
   Layer      Shapes   Inside SRAM outlines
   =========  =======  ===================
   Activ      1,500    0
   GatPoly    1,500    0
   Metal1     5,361    0
   Metal2     62,450   0
   Metal3     35,264   0
   Metal4     83,468   0
   Metal5     112,637  24,038
   TopMetal1  16,962   2,791
   TopMetal2  0        0
   =========  =======  ===================

Only 210 Activ and GatPoly fill shapes lie inside the core, because the
rows leave no room for the kit's pattern. The densities before and after
are listed below.

.. table:: Density of the block, unfilled (r63) and filled (r64)

   =========  ===========  ============  ============  =======================
   Layer      Global rule  Unfilled (%)  Filled (%)    800 um windows failing
   =========  ===========  ============  ============  =======================
   Activ      35 to 55%    35.73         36.20         none
   GatPoly    15% min.     23.24         23.53         --
   Metal1     35% min.     28.65         29.19         2, then 2
   Metal2     35% min.     14.03         21.01         14, then 12
   Metal3     35% min.     20.13         25.93         11, then 9
   Metal4     35% min.     12.99         24.66         14, then 11
   Metal5     35% min.     8.23          25.09         18, then 9
   TopMetal1  25% min.     9.23          32.25         --
   TopMetal2  25% min.     0.00          0.00          --
   =========  ===========  ============  ============  =======================

On the filled copy ``signoff run signoff/flinders_cov_fill.toml -D
gds=build/fill_trial/flinders_cov_filled.gds --only drc,lvs --out
build/signoff_fill`` took 13 minutes. DRC broke the density rules alone
(49 markers against 66 unfilled), with no width, spacing or enclosure
marker from the fill, and LVS passed 12 of 12 items with no open and no
short. Magic reads fill as metal, so the short check covers it.

The fill's metal went into a copy of the database for the timing. OpenRCX
with the kit's rules does not read dbFill shapes: the parasitics with all
316,142 boxes as dbFill were equal to the unfilled ones but for the date.
``make fill-odb`` therefore adds them as special wires of ``VSS``, which the
extractor reads as grounded metal. Total wire capacitance rose 2.2%, and
the worst net tried, ``net22547``, from 40.4 to 65.1 fF. ``signoff run
signoff/flinders_cov_fill.toml -D odb=build/fill_trial/filled.odb --only
timing --out build/signoff_fill_timing`` passed all 42 slack items.

.. table:: Timing with grounded fill (r64) against release 1.6 (r61)

   ============  ==================  ==================
   Mode, corner  Setup (ns),         Hold (ns),
                 r61 and r64         r61 and r64
   ============  ==================  ==================
   func slow     +0.478, +0.444      +0.226, +0.230
   func typ      +1.789, +1.771      +0.123, +0.124
   func fast     +2.479, +2.468      +0.058, +0.060
   shift slow    +2.401, +2.377      +0.226, +0.230
   shift typ     +4.288, +4.280      +0.123, +0.124
   shift fast    +5.361, +5.356      +0.058, +0.060
   ============  ==================  ==================

Grounded fill is pessimistic for setup. For hold it is no bound, because
floating fill couples in series and a path can gain less delay than its
clock (DR-74), so hold with fill is taken as the worse of the two runs,
+0.058 ns. Both figures clear release 1.6's goals of 0.364 ns and
0.030 ns. The ``goals`` check itself did not run under ``--only timing``.

Not run on the filled copy: the extra rules, the stricter antenna deck and
the rest of the sign-off checks. The fill-signoff target's two commands were
run one by one, not through make.
