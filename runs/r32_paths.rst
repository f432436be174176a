r32: worst paths at sign-off
============================

Written by scripts/path_excerpts.py from the timing reports of the sign-off
command's run on r32. Each excerpt keeps the start, the end, the data
path's pins with their arrival in ns (the middle cut where long) and the
slack.

Setup, func, slow_1p08V_125C
----------------------------

::

    Startpoint: u_accumulation.u_bank0/source[1]$_DFF_PN0_
    Endpoint: u_accumulation.u_bank0/sum_imag[22]$_DFF_PN0_
    Path Type: max
       3.0749 ^ u_accumulation.u_bank0/source[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       3.5927 ^ u_accumulation.u_bank0/source[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       4.0132 ^ u_accumulation.u_bank0/fanout32535/X (sg13g2_buf_2)
       4.3719 ^ u_accumulation.u_bank0/place27955/X (sg13g2_buf_1)
       4.7862 ^ u_accumulation.u_bank0/place27954/X (sg13g2_buf_4)
       5.4338 v u_accumulation.u_bank0/_1037_/Y (sg13g2_a22oi_1)
       5.8590 ^ u_accumulation.u_bank0/_1038_/Y (sg13g2_nand2_2)
          ...
       9.0164 ^ u_accumulation.u_bank0/place24779/X (sg13g2_buf_1)
       9.2086 v u_accumulation.u_bank0/_1317_/Y (sg13g2_a221oi_1)
       9.4596 v u_accumulation.u_bank0/_1337_/X (sg13g2_and2_1)
       9.6554 v u_accumulation.u_bank0/place24498/X (sg13g2_buf_16)
       9.8503 v u_accumulation.u_bank0/place24494/X (sg13g2_buf_16)
      10.4079 ^ u_accumulation.u_bank0/_1372_/Y (sg13g2_o21ai_1)
      10.4149 ^ u_accumulation.u_bank0/sum_imag[22]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    9.5869   data required time
    -10.4149   data arrival time
    -0.8280   slack (VIOLATED)

Hold, func, slow_1p08V_125C
---------------------------

::

    Startpoint: u_accumulation.u_bank1/sum_imag[25]$_DFF_PN0_
    Endpoint: u_accumulation.u_bank1/u_mem_im.u_ram
    Path Type: min
       2.7417 ^ u_accumulation.u_bank1/sum_imag[25]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       3.0814 ^ u_accumulation.u_bank1/sum_imag[25]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       3.6753 ^ u_accumulation.u_bank1/hold34429/X (sg13g2_dlygate4sd3_1)
       4.2530 ^ u_accumulation.u_bank1/hold32819/X (sg13g2_dlygate4sd3_1)
       4.2534 ^ u_accumulation.u_bank1/u_mem_im.u_ram/B_DIN[25] (RM_IHPSG13_2P_256x32_c2_bm_bist)
    4.1527   data required time
    -4.2534   data arrival time
    0.1007   slack (MET)

Setup, func, typ_1p20V_25C
--------------------------

::

    Startpoint: mat_ready (input port clocked by core_clk)
    Endpoint: u_matrix.mat_data[91]$_DFFE_PN0P_
    Path Type: max
       1.9462 ^ u_readout.section[2].word[7].value[28]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       5.3571 ^ input6156/X (sg13g2_buf_1)
       5.4701 ^ _154028_/Y (sg13g2_nand2b_1)
       5.6642 ^ place28450/X (sg13g2_buf_4)
       5.9000 ^ place28428/X (sg13g2_buf_4)
       6.0756 ^ place28421/X (sg13g2_buf_1)
       6.2595 ^ place28420/X (sg13g2_buf_1)
       6.4577 ^ place28419/X (sg13g2_buf_2)
       6.6584 ^ place28416/X (sg13g2_buf_1)
       6.8547 ^ place28415/X (sg13g2_buf_1)
       6.9196 v _159726_/Y (sg13g2_nor2_1)
       7.0042 ^ _159728_/Y (sg13g2_a21oi_1)
       7.0046 ^ u_matrix.mat_data[91]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    8.5619   data required time
    -7.0046   data arrival time
    1.5573   slack (MET)

Hold, func, typ_1p20V_25C
-------------------------

::

    Startpoint: u_accumulation.gen_lane2.u_bank2/sum_real[28]$_DFF_PN0_
    Endpoint: u_readout.section[2].word[8].value[28]$_DFF_PN0_
    Path Type: min
       1.7310 ^ u_accumulation.gen_lane2.u_bank2/sum_real[28]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       2.0059 v u_accumulation.gen_lane2.u_bank2/sum_real[28]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       2.0085 v u_readout.section[2].word[8].value[28]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    1.9182   data required time
    -2.0085   data arrival time
    0.0903   slack (MET)

Setup, func, fast_1p32V_m40C
----------------------------

::

    Startpoint: mat_ready (input port clocked by core_clk)
    Endpoint: u_matrix.mat_data[91]$_DFFE_PN0P_
    Path Type: max
       1.3367 ^ u_readout.section[0].word[9].value[29]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       4.7076 ^ input6156/X (sg13g2_buf_1)
       4.7794 ^ _154028_/Y (sg13g2_nand2b_1)
       4.8968 ^ place28450/X (sg13g2_buf_4)
       5.0470 ^ place28428/X (sg13g2_buf_4)
       5.1577 ^ place28421/X (sg13g2_buf_1)
       5.2702 ^ place28420/X (sg13g2_buf_1)
       5.3915 ^ place28419/X (sg13g2_buf_2)
       5.5177 ^ place28416/X (sg13g2_buf_1)
       5.6417 ^ place28415/X (sg13g2_buf_1)
       5.6822 v _159726_/Y (sg13g2_nor2_1)
       5.7353 ^ _159728_/Y (sg13g2_a21oi_1)
       5.7357 ^ u_matrix.mat_data[91]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    8.0918   data required time
    -5.7357   data arrival time
    2.3561   slack (MET)

Hold, func, fast_1p32V_m40C
---------------------------

::

    Startpoint: u_accumulation.gen_lane2.u_bank2/sum_real[28]$_DFF_PN0_
    Endpoint: u_readout.section[2].word[8].value[28]$_DFF_PN0_
    Path Type: min
       1.1916 ^ u_accumulation.gen_lane2.u_bank2/sum_real[28]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       1.3712 v u_accumulation.gen_lane2.u_bank2/sum_real[28]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1.3737 v u_readout.section[2].word[8].value[28]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    1.3351   data required time
    -1.3737   data arrival time
    0.0386   slack (MET)

Setup, shift, slow_1p08V_125C
-----------------------------

::

    Startpoint: u_ring.update_access[3]$_DFF_P_
    Endpoint: u_accumulation.u_issue.memory_write$_SDFF_PN0_
    Path Type: max
       0.0000 ^ u_ring.update_access[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.4416 v u_ring.update_access[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.9312 v place27446/X (sg13g2_buf_1)
       1.3044 ^ _165316_/Y (sg13g2_nor2b_1)
       1.4268 v _165318_/Y (sg13g2_nor2_1)
       1.6855 ^ _165321_/Y (sg13g2_o21ai_1)
       1.8380 v _165323_/Y (sg13g2_nand2_1)
          ...
       3.9903 ^ _165426_/Y (sg13g2_o21ai_1)
       4.1520 v _165434_/Y (sg13g2_a221oi_1)
       4.3822 ^ _165436_/Y (sg13g2_o21ai_1)
       4.7740 v _165673_/Y (sg13g2_nand4_1)
       5.0873 ^ _166013_/Y (sg13g2_nor4_1)
       5.4116 ^ place24232/X (sg13g2_buf_1)
       5.4159 ^ u_accumulation.u_issue.memory_write$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
    6.8823   data required time
    -5.4159   data arrival time
    1.4664   slack (MET)

Hold, shift, slow_1p08V_125C
----------------------------

::

    Startpoint: u_readout.section[0].word[0].value[57]$_DFF_PN0_
    Endpoint: u_readout.section[0].word[15].value[57]$_DFF_PN0_
    Path Type: min
       2.8170 ^ u_readout.section[0].word[0].value[57]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       3.1725 v u_readout.section[0].word[0].value[57]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       3.1733 v u_readout.section[0].word[15].value[57]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
    3.0031   data required time
    -3.1733   data arrival time
    0.1702   slack (MET)

Setup, shift, typ_1p20V_25C
---------------------------

::

    Startpoint: u_ring.update_access[3]$_DFF_P_
    Endpoint: u_accumulation.u_issue.memory_write$_SDFF_PN0_
    Path Type: max
       0.0000 ^ u_ring.update_access[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.2717 v u_ring.update_access[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.5472 v place27446/X (sg13g2_buf_1)
       0.7776 ^ _165316_/Y (sg13g2_nor2b_1)
       0.8497 v _165318_/Y (sg13g2_nor2_1)
       1.0206 ^ _165321_/Y (sg13g2_o21ai_1)
       1.1133 v _165323_/Y (sg13g2_nand2_1)
          ...
       2.4651 ^ _165426_/Y (sg13g2_o21ai_1)
       2.5645 v _165434_/Y (sg13g2_a221oi_1)
       2.6979 ^ _165436_/Y (sg13g2_o21ai_1)
       2.9270 v _165673_/Y (sg13g2_nand4_1)
       3.1191 ^ _166013_/Y (sg13g2_nor4_1)
       3.3104 ^ place24232/X (sg13g2_buf_1)
       3.3144 ^ u_accumulation.u_issue.memory_write$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
    7.0505   data required time
    -3.3144   data arrival time
    3.7361   slack (MET)

Hold, shift, typ_1p20V_25C
--------------------------

::

    Startpoint: u_accumulation.gen_lane2.u_bank2/sum_real[28]$_DFF_PN0_
    Endpoint: u_readout.section[2].word[8].value[28]$_DFF_PN0_
    Path Type: min
       1.7310 ^ u_accumulation.gen_lane2.u_bank2/sum_real[28]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       2.0059 v u_accumulation.gen_lane2.u_bank2/sum_real[28]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       2.0085 v u_readout.section[2].word[8].value[28]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    1.9182   data required time
    -2.0085   data arrival time
    0.0903   slack (MET)

Setup, shift, fast_1p32V_m40C
-----------------------------

::

    Startpoint: u_ring.update_access[3]$_DFF_P_
    Endpoint: u_accumulation.u_issue.memory_write$_SDFF_PN0_
    Path Type: max
       0.0000 ^ u_ring.update_access[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.1776 v u_ring.update_access[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.3434 v place27446/X (sg13g2_buf_1)
       0.4946 ^ _165316_/Y (sg13g2_nor2b_1)
       0.5388 v _165318_/Y (sg13g2_nor2_1)
       0.6524 ^ _165321_/Y (sg13g2_o21ai_1)
       0.7107 v _165323_/Y (sg13g2_nand2_1)
          ...
       1.5753 ^ _165426_/Y (sg13g2_o21ai_1)
       1.6404 v _165434_/Y (sg13g2_a221oi_1)
       1.7179 ^ _165436_/Y (sg13g2_o21ai_1)
       1.8649 v _165673_/Y (sg13g2_nand4_1)
       1.9824 ^ _166013_/Y (sg13g2_nor4_1)
       2.0964 ^ place24232/X (sg13g2_buf_1)
       2.1000 ^ u_accumulation.u_issue.memory_write$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
    7.1298   data required time
    -2.1000   data arrival time
    5.0298   slack (MET)

Hold, shift, fast_1p32V_m40C
----------------------------

::

    Startpoint: u_accumulation.gen_lane2.u_bank2/sum_real[28]$_DFF_PN0_
    Endpoint: u_readout.section[2].word[8].value[28]$_DFF_PN0_
    Path Type: min
       1.1916 ^ u_accumulation.gen_lane2.u_bank2/sum_real[28]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       1.3712 v u_accumulation.gen_lane2.u_bank2/sum_real[28]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1.3737 v u_readout.section[2].word[8].value[28]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    1.3351   data required time
    -1.3737   data arrival time
    0.0386   slack (MET)
