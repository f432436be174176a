r34: make signoff on the revised bank stops at the clock tree
=============================================================

The first ``make signoff`` of the revised bank RTL, at eight threads, from a
clean checkout of the integration of the revised bank, the bank placement of
run r33, the shared tie cells, the ``scan_out`` buffers, the SRAM clock taps
of run c01 and the layer RC of run x01, stopped in the clock tree stage. The
loop group was packed at the channel's west mouth at 60% of its columns'
width, as in r33b.

Placement itself went through. The loop boxes were placed as follows::

    Bank 0: 179 loop registers in 224.0 x 94.9 um at the channel's west mouth (x 1704.8, y 948.8)
    Ties: 6147 loads on 770 shared ties, against 6147 with one tie a load
    worst slack max -0.18
    tns max -1.49

The clock tree builder then added 70 delay buffers to balance ``core_clk``,
and the legalization that follows found no site for three of bank 2's
accumulator registers::

    [INFO DPL-0035]  u_accumulation.gen_lane2.u_bank2/sum_imag\[25\]$_DFF_PN0_
    [INFO DPL-0035]  u_accumulation.gen_lane2.u_bank2/sum_imag\[24\]$_DFF_PN0_
    [INFO DPL-0035]  u_accumulation.gen_lane2.u_bank2/sum_imag\[31\]$_DFF_PN0_
    [ERROR DPL-0036] Detailed placement failed.

The registers were moved into their box after global placement, so the
cells already there were not moved out, and r33c found cells covering about
119% of bank 2's loop box. Packing at 40% (r33c) failed in the same way.
The loop group is therefore left to the placer from run r35 on, and only the
capture and write registers are placed at their pins. The revised RTL
already keeps the loop's end registers off the pin rows. A compact loop
group by a region or fence before global placement was not tried.
