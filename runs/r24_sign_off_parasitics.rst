r24: the command's parasitics in the flow, overflow
===================================================

This run started from synthesis with the flow's estimates with the
sign-off command's capacitance scaling and the kit's cut resistances, 20%
margins on slew and capacitance in design repair, a hold margin of 0.08 ns,
a buffer at each ``scan_out`` port, and the 288 capture registers moved to
their read-data pins at the end of global placement.

After the clock tree::

    [INFO RSZ-0032] Inserted 2172 hold buffers.
    slow setup WNS -0.595 TNS -20.018 hold WNS 0.072 TNS 0.000
    fast setup WNS 2.317 TNS 0.000 hold WNS 0.025 TNS 0.000

Setup repair had reached -0.141 ns before hold repair; legalizing the 2,172
delay cells moved cells on setup paths. The figures are on the heavier
parasitics, so they do not compare directly with r20's -0.144 ns.

Global routing then overflowed in 160 places, 131 of them on Metal5, at the
channels' west mouths (x 1700 to 1750 um) and in the middle of banks 0 and
1 (x 2050 to 2100 um)::

    Metal3          629307        296056           47.04%             3 /  0 / 20
    Metal5         1059553        148399           14.01%             4 /  0 / 131
    Total          2677042        703548           26.28%             8 /  2 / 160

The capture registers had moved after global placement had placed the loop
logic for their old spots, so their wires now crossed the channel. The run
was stopped.
