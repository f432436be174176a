r22: worst paths at sign-off
============================

Written by scripts/path_excerpts.py from the timing reports of the sign-off
command's run on r22. Each excerpt keeps the start, the end, the data
path's pins with their arrival in ns (the middle cut where long) and the
slack.

Setup, func, slow_1p08V_125C
----------------------------

::

    Startpoint: u_accumulation.u_bank1/source[0]$_DFF_PN0_
    Endpoint: u_accumulation.u_bank1/sum_real[1]$_DFF_PN0_
    Path Type: max
       3.1021 ^ u_accumulation.u_bank1/source[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       3.6606 ^ u_accumulation.u_bank1/source[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       4.6984 ^ u_accumulation.u_bank1/fanout32527/X (sg13g2_buf_1)
       5.2372 ^ u_accumulation.u_bank1/place27726/X (sg13g2_buf_8)
       5.5090 ^ u_accumulation.u_bank1/place27725/X (sg13g2_buf_4)
       5.7843 ^ u_accumulation.u_bank1/place27723/X (sg13g2_buf_2)
       5.9435 v u_accumulation.u_bank1/_1564_/Y (sg13g2_a22oi_1)
          ...
       8.9770 v u_accumulation.u_bank1/place24625/X (sg13g2_buf_2)
       9.3883 ^ u_accumulation.u_bank1/_1662_/Y (sg13g2_a21oi_2)
       9.7213 v u_accumulation.u_bank1/_1673_/Y (sg13g2_nand4_1)
      10.0183 v u_accumulation.u_bank1/place24477/X (sg13g2_buf_8)
      10.4846 v u_accumulation.u_bank1/place24475/X (sg13g2_buf_1)
      10.6813 ^ u_accumulation.u_bank1/_1816_/Y (sg13g2_o21ai_1)
      10.6826 ^ u_accumulation.u_bank1/sum_real[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    9.6324   data required time
    -10.6826   data arrival time
    -1.0503   slack (VIOLATED)

Hold, func, slow_1p08V_125C
---------------------------

::

    Startpoint: u_readout.section[0].word[9].value[34]$_DFF_PN0_
    Endpoint: u_readout.section[0].word[15].value[34]$_DFF_PN0_
    Path Type: min
       2.7591 ^ u_readout.section[0].word[9].value[34]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       3.0735 v u_readout.section[0].word[9].value[34]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       3.0740 v u_readout.section[0].word[15].value[34]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
    3.0705   data required time
    -3.0740   data arrival time
    0.0036   slack (MET)

Setup, func, typ_1p20V_25C
--------------------------

::

    Startpoint: mat_ready (input port clocked by core_clk)
    Endpoint: u_matrix.mat_data[91]$_DFFE_PN0P_
    Path Type: max
       1.9471 ^ u_matrix.work_word[24].value[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       5.3580 ^ input6156/X (sg13g2_buf_1)
       5.4710 ^ _154028_/Y (sg13g2_nand2b_1)
       5.6638 ^ place28450/X (sg13g2_buf_4)
       5.8916 ^ place28428/X (sg13g2_buf_4)
       6.0653 ^ place28421/X (sg13g2_buf_1)
       6.2451 ^ place28420/X (sg13g2_buf_1)
       6.4417 ^ place28419/X (sg13g2_buf_2)
       6.6420 ^ place28416/X (sg13g2_buf_1)
       6.8379 ^ place28415/X (sg13g2_buf_1)
       6.9040 v _159726_/Y (sg13g2_nor2_1)
       6.9887 ^ _159728_/Y (sg13g2_a21oi_1)
       6.9891 ^ u_matrix.mat_data[91]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    8.5598   data required time
    -6.9891   data arrival time
    1.5707   slack (MET)

Hold, func, typ_1p20V_25C
-------------------------

::

    Startpoint: u_readout.section[0].word[9].value[34]$_DFF_PN0_
    Endpoint: u_readout.section[0].word[15].value[34]$_DFF_PN0_
    Path Type: min
       1.7600 ^ u_readout.section[0].word[9].value[34]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       1.9511 ^ u_readout.section[0].word[9].value[34]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1.9516 ^ u_readout.section[0].word[15].value[34]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
    1.9689   data required time
    -1.9516   data arrival time
    -0.0173   slack (VIOLATED)

Setup, func, fast_1p32V_m40C
----------------------------

::

    Startpoint: mat_ready (input port clocked by core_clk)
    Endpoint: u_matrix.mat_data[91]$_DFFE_PN0P_
    Path Type: max
       1.3373 ^ u_matrix.work_word[26].value[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       4.7081 ^ input6156/X (sg13g2_buf_1)
       4.7799 ^ _154028_/Y (sg13g2_nand2b_1)
       4.8971 ^ place28450/X (sg13g2_buf_4)
       5.0413 ^ place28428/X (sg13g2_buf_4)
       5.1500 ^ place28421/X (sg13g2_buf_1)
       5.2598 ^ place28420/X (sg13g2_buf_1)
       5.3805 ^ place28419/X (sg13g2_buf_2)
       5.5063 ^ place28416/X (sg13g2_buf_1)
       5.6299 ^ place28415/X (sg13g2_buf_1)
       5.6715 v _159726_/Y (sg13g2_nor2_1)
       5.7247 ^ _159728_/Y (sg13g2_a21oi_1)
       5.7250 ^ u_matrix.mat_data[91]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    8.0897   data required time
    -5.7250   data arrival time
    2.3647   slack (MET)

Hold, func, fast_1p32V_m40C
---------------------------

::

    Startpoint: u_readout.section[0].word[9].value[34]$_DFF_PN0_
    Endpoint: u_readout.section[0].word[15].value[34]$_DFF_PN0_
    Path Type: min
       1.2094 ^ u_readout.section[0].word[9].value[34]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       1.3403 v u_readout.section[0].word[9].value[34]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1.3408 v u_readout.section[0].word[15].value[34]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
    1.3680   data required time
    -1.3408   data arrival time
    -0.0272   slack (VIOLATED)

Setup, shift, slow_1p08V_125C
-----------------------------

::

    Startpoint: u_ring.update_access[3]$_DFF_P_
    Endpoint: u_accumulation.u_issue.memory_write$_SDFF_PN0_
    Path Type: max
       0.0000 ^ u_ring.update_access[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.4416 v u_ring.update_access[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.9348 v place27446/X (sg13g2_buf_1)
       1.2983 ^ _165316_/Y (sg13g2_nor2b_1)
       1.4150 v _165318_/Y (sg13g2_nor2_1)
       1.6721 ^ _165321_/Y (sg13g2_o21ai_1)
       1.8255 v _165323_/Y (sg13g2_nand2_1)
          ...
       3.9853 ^ _165426_/Y (sg13g2_o21ai_1)
       4.1470 v _165434_/Y (sg13g2_a221oi_1)
       4.3798 ^ _165436_/Y (sg13g2_o21ai_1)
       4.7715 v _165673_/Y (sg13g2_nand4_1)
       5.0842 ^ _166013_/Y (sg13g2_nor4_1)
       5.4044 ^ place24232/X (sg13g2_buf_1)
       5.4086 ^ u_accumulation.u_issue.memory_write$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
    6.8841   data required time
    -5.4086   data arrival time
    1.4755   slack (MET)

Hold, shift, slow_1p08V_125C
----------------------------

::

    Startpoint: u_readout.section[0].word[9].value[34]$_DFF_PN0_
    Endpoint: u_readout.section[0].word[15].value[34]$_DFF_PN0_
    Path Type: min
       2.7591 ^ u_readout.section[0].word[9].value[34]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       3.0736 v u_readout.section[0].word[9].value[34]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       3.0740 v u_readout.section[0].word[15].value[34]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
    3.0705   data required time
    -3.0740   data arrival time
    0.0036   slack (MET)

Setup, shift, typ_1p20V_25C
---------------------------

::

    Startpoint: u_ring.update_access[3]$_DFF_P_
    Endpoint: u_accumulation.u_issue.memory_write$_SDFF_PN0_
    Path Type: max
       0.0000 ^ u_ring.update_access[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.2717 v u_ring.update_access[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.5493 v place27446/X (sg13g2_buf_1)
       0.7737 ^ _165316_/Y (sg13g2_nor2b_1)
       0.8429 v _165318_/Y (sg13g2_nor2_1)
       1.0128 ^ _165321_/Y (sg13g2_o21ai_1)
       1.1061 v _165323_/Y (sg13g2_nand2_1)
          ...
       2.4619 ^ _165426_/Y (sg13g2_o21ai_1)
       2.5613 v _165434_/Y (sg13g2_a221oi_1)
       2.6960 ^ _165436_/Y (sg13g2_o21ai_1)
       2.9251 v _165673_/Y (sg13g2_nand4_1)
       3.1169 ^ _166013_/Y (sg13g2_nor4_1)
       3.3059 ^ place24232/X (sg13g2_buf_1)
       3.3098 ^ u_accumulation.u_issue.memory_write$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
    7.0513   data required time
    -3.3098   data arrival time
    3.7415   slack (MET)

Hold, shift, typ_1p20V_25C
--------------------------

::

    Startpoint: u_readout.section[0].word[9].value[34]$_DFF_PN0_
    Endpoint: u_readout.section[0].word[15].value[34]$_DFF_PN0_
    Path Type: min
       1.7600 ^ u_readout.section[0].word[9].value[34]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       1.9511 ^ u_readout.section[0].word[9].value[34]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1.9516 ^ u_readout.section[0].word[15].value[34]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
    1.9689   data required time
    -1.9516   data arrival time
    -0.0174   slack (VIOLATED)

Setup, shift, fast_1p32V_m40C
-----------------------------

::

    Startpoint: u_ring.update_access[3]$_DFF_P_
    Endpoint: u_accumulation.u_issue.memory_write$_SDFF_PN0_
    Path Type: max
       0.0000 ^ u_ring.update_access[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.1776 v u_ring.update_access[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.3448 v place27446/X (sg13g2_buf_1)
       0.4924 ^ _165316_/Y (sg13g2_nor2b_1)
       0.5350 v _165318_/Y (sg13g2_nor2_1)
       0.6479 ^ _165321_/Y (sg13g2_o21ai_1)
       0.7065 v _165323_/Y (sg13g2_nand2_1)
          ...
       1.5733 ^ _165426_/Y (sg13g2_o21ai_1)
       1.6384 v _165434_/Y (sg13g2_a221oi_1)
       1.7168 ^ _165436_/Y (sg13g2_o21ai_1)
       1.8637 v _165673_/Y (sg13g2_nand4_1)
       1.9811 ^ _166013_/Y (sg13g2_nor4_1)
       2.0938 ^ place24232/X (sg13g2_buf_1)
       2.0972 ^ u_accumulation.u_issue.memory_write$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
    7.1301   data required time
    -2.0972   data arrival time
    5.0329   slack (MET)

Hold, shift, fast_1p32V_m40C
----------------------------

::

    Startpoint: u_readout.section[0].word[9].value[34]$_DFF_PN0_
    Endpoint: u_readout.section[0].word[15].value[34]$_DFF_PN0_
    Path Type: min
       1.2094 ^ u_readout.section[0].word[9].value[34]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       1.3403 v u_readout.section[0].word[9].value[34]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1.3408 v u_readout.section[0].word[15].value[34]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
    1.3680   data required time
    -1.3408   data arrival time
    -0.0272   slack (VIOLATED)
