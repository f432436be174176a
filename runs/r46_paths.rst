r46: worst paths at sign-off
============================

Written by scripts/path_excerpts.py from the timing reports of the sign-off
command's run on r46. Each excerpt keeps the start, the end, the data
path's pins with their arrival in ns (the middle cut where long) and the
slack.

Setup, func, slow_1p08V_125C
----------------------------

::

    Startpoint: u_accumulation.u_lane1.real_imag_low[7]$_DFF_PN0_
    Endpoint: u_accumulation.u_lane1.out_imag[7]$_DFF_PN0_
    Path Type: max
       3.3355 ^ u_accumulation.u_lane1.real_imag_low[7]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       3.7292 ^ u_accumulation.u_lane1.real_imag_low[7]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       3.9175 ^ _090562_/Y (sg13g2_xnor2_1)
       4.1345 ^ _090564_/Y (sg13g2_xnor2_1)
       4.5475 ^ _090566_/X (sg13g2_xor2_1)
       4.7986 ^ rebuffer32453/X (sg13g2_buf_2)
       4.9370 ^ rebuffer32452/X (sg13g2_buf_1)
          ...
       8.8160 ^ rebuffer32421/X (sg13g2_buf_1)
       8.9232 ^ rebuffer32420/X (sg13g2_buf_1)
       9.0533 ^ rebuffer32395/X (sg13g2_buf_1)
       9.2260 ^ _090568_/Y (sg13g2_xnor2_1)
       9.4750 ^ _090570_/Y (sg13g2_xnor2_1)
       9.7217 ^ place21577/X (sg13g2_buf_8)
       9.7819 ^ u_accumulation.u_lane1.out_imag[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    9.9480   data required time
    -9.7819   data arrival time
    0.1661   slack (MET)

Hold, func, slow_1p08V_125C
---------------------------

::

    Startpoint: u_matrix.stream[964]$_DFF_P_
    Endpoint: u_matrix.group_previous[66]$_DFFE_PN0N_
    Path Type: min
       3.1800 ^ u_matrix.stream[964]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       3.5371 v u_matrix.stream[964]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       3.5378 v u_matrix.group_previous[66]$_DFFE_PN0N_/SCD (sg13g2_sdfrbpq_1)
    3.2916   data required time
    -3.5378   data arrival time
    0.2462   slack (MET)

Setup, func, typ_1p20V_25C
--------------------------

::

    Startpoint: mat_ready (input port clocked by core_clk)
    Endpoint: u_matrix.skid_data[76]$_DFFE_PN0P_
    Path Type: max
       2.1426 ^ u_accumulation.u_lane0.imag_real_low[4]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       5.5613 v input1/X (sg13g2_buf_1)
       5.7479 v _154039_/Y (sg13g2_nand2b_1)
       5.9949 ^ _161383_/Y (sg13g2_nor3_1)
       6.1826 ^ place23457/X (sg13g2_buf_8)
       6.3961 ^ place23447/X (sg13g2_buf_8)
       6.5752 ^ place23445/X (sg13g2_buf_2)
       6.8472 ^ place23444/X (sg13g2_buf_1)
       7.0910 v _161657_/X (sg13g2_mux2_1)
       7.0913 v u_matrix.skid_data[76]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    8.7576   data required time
    -7.0913   data arrival time
    1.6663   slack (MET)

Hold, func, typ_1p20V_25C
-------------------------

::

    Startpoint: u_matrix.work_word[3].value[30]$_DFF_P_
    Endpoint: u_matrix.work_word[35].value[30]$_DFF_P_
    Path Type: min
       1.9715 ^ u_matrix.work_word[3].value[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       2.2343 v u_matrix.work_word[3].value[30]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       2.2366 v u_matrix.work_word[35].value[30]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
    2.0986   data required time
    -2.2366   data arrival time
    0.1380   slack (MET)

Setup, func, fast_1p32V_m40C
----------------------------

::

    Startpoint: mat_ready (input port clocked by core_clk)
    Endpoint: u_matrix.skid_data[76]$_DFFE_PN0P_
    Path Type: max
       1.4362 ^ u_accumulation.u_buffer.data_q[61]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       4.8122 v input1/X (sg13g2_buf_1)
       4.9330 v _154039_/Y (sg13g2_nand2b_1)
       5.0904 ^ _161383_/Y (sg13g2_nor3_1)
       5.2015 ^ place23457/X (sg13g2_buf_8)
       5.3558 ^ place23447/X (sg13g2_buf_8)
       5.4793 ^ place23445/X (sg13g2_buf_2)
       5.6519 ^ place23444/X (sg13g2_buf_1)
       5.8087 v _161657_/X (sg13g2_mux2_1)
       5.8090 v u_matrix.skid_data[76]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    8.2057   data required time
    -5.8090   data arrival time
    2.3967   slack (MET)

Hold, func, fast_1p32V_m40C
---------------------------

::

    Startpoint: u_matrix.work_word[3].value[30]$_DFF_P_
    Endpoint: u_matrix.work_word[35].value[30]$_DFF_P_
    Path Type: min
       1.3315 ^ u_matrix.work_word[3].value[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1.5019 v u_matrix.work_word[3].value[30]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1.5041 v u_matrix.work_word[35].value[30]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
    1.4477   data required time
    -1.5041   data arrival time
    0.0564   slack (MET)

Setup, shift, slow_1p08V_125C
-----------------------------

::

    Startpoint: u_ring.update_access[3]$_DFF_P_
    Endpoint: u_accumulation.u_issue.memory_write$_SDFF_PN0_
    Path Type: max
       0.0000 ^ u_ring.update_access[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.4704 v u_ring.update_access[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.8162 v place24161/X (sg13g2_buf_1)
       1.1025 ^ _167627_/Y (sg13g2_nor2b_1)
       1.2124 v _167629_/Y (sg13g2_nor2_1)
       1.4852 ^ _167632_/Y (sg13g2_o21ai_1)
       1.6392 v _167634_/Y (sg13g2_nand2_1)
          ...
       3.7793 v _167743_/Y (sg13g2_a21oi_1)
       3.9650 ^ _167744_/Y (sg13g2_a221oi_1)
       4.1633 ^ _167746_/X (sg13g2_or2_1)
       4.2329 v _167748_/Y (sg13g2_a221oi_1)
       4.8436 ^ _167994_/Y (sg13g2_nor4_1)
       5.4526 ^ _168262_/X (sg13g2_and4_1)
       5.4569 ^ u_accumulation.u_issue.memory_write$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
    6.8902   data required time
    -5.4569   data arrival time
    1.4332   slack (MET)

Hold, shift, slow_1p08V_125C
----------------------------

::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: u_core_reset.stage1$_DFF_PN0_
    Path Type: min
       3.0932 ^ u_readout.section[2].word[13].value[21]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       3.3170 ^ input7/X (sg13g2_buf_1)
       3.3188 ^ u_core_reset.stage1$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
    3.1996   data required time
    -3.3188   data arrival time
    0.1191   slack (MET)

Setup, shift, typ_1p20V_25C
---------------------------

::

    Startpoint: u_ring.update_access[3]$_DFF_P_
    Endpoint: u_accumulation.u_issue.memory_write$_SDFF_PN0_
    Path Type: max
       0.0000 ^ u_ring.update_access[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.2911 v u_ring.update_access[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.4915 v place24161/X (sg13g2_buf_1)
       0.6720 ^ _167627_/Y (sg13g2_nor2b_1)
       0.7379 v _167629_/Y (sg13g2_nor2_1)
       0.9170 ^ _167632_/Y (sg13g2_o21ai_1)
       1.0101 v _167634_/Y (sg13g2_nand2_1)
          ...
       2.3331 v _167743_/Y (sg13g2_a21oi_1)
       2.4480 ^ _167744_/Y (sg13g2_a221oi_1)
       2.5675 ^ _167746_/X (sg13g2_or2_1)
       2.6088 v _167748_/Y (sg13g2_a221oi_1)
       2.9810 ^ _167994_/Y (sg13g2_nor4_1)
       3.3338 ^ _168262_/X (sg13g2_and4_1)
       3.3378 ^ u_accumulation.u_issue.memory_write$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
    7.0540   data required time
    -3.3378   data arrival time
    3.7162   slack (MET)

Hold, shift, typ_1p20V_25C
--------------------------

::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: u_core_reset.stage1$_DFF_PN0_
    Path Type: min
       1.9385 ^ u_accumulation.u_lane0.imag_real_low[4]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       2.0780 ^ input7/X (sg13g2_buf_1)
       2.0798 ^ u_core_reset.stage1$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
    2.0263   data required time
    -2.0798   data arrival time
    0.0535   slack (MET)

Setup, shift, fast_1p32V_m40C
-----------------------------

::

    Startpoint: u_ring.update_access[3]$_DFF_P_
    Endpoint: u_accumulation.u_issue.memory_write$_SDFF_PN0_
    Path Type: max
       0.0000 ^ u_ring.update_access[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.1914 v u_ring.update_access[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.3151 v place24161/X (sg13g2_buf_1)
       0.4348 ^ _167627_/Y (sg13g2_nor2b_1)
       0.4758 v _167629_/Y (sg13g2_nor2_1)
       0.5941 ^ _167632_/Y (sg13g2_o21ai_1)
       0.6521 v _167634_/Y (sg13g2_nand2_1)
          ...
       1.4916 v _167743_/Y (sg13g2_a21oi_1)
       1.5634 ^ _167744_/Y (sg13g2_a221oi_1)
       1.6380 ^ _167746_/X (sg13g2_or2_1)
       1.6650 v _167748_/Y (sg13g2_a221oi_1)
       1.8888 ^ _167994_/Y (sg13g2_nor4_1)
       2.1034 ^ _168262_/X (sg13g2_and4_1)
       2.1070 ^ u_accumulation.u_issue.memory_write$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
    7.1308   data required time
    -2.1070   data arrival time
    5.0238   slack (MET)

Hold, shift, fast_1p32V_m40C
----------------------------

::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: u_core_reset.stage1$_DFF_PN0_
    Path Type: min
       1.2994 ^ u_accumulation.u_buffer.data_q[61]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       1.3898 ^ input7/X (sg13g2_buf_1)
       1.3916 ^ u_core_reset.stage1$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
    1.3850   data required time
    -1.3916   data arrival time
    0.0067   slack (MET)
