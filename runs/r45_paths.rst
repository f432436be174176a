r45: worst paths at sign-off
============================

Written by scripts/path_excerpts.py from the timing reports of the sign-off
command's run on r45. Each excerpt keeps the start, the end, the data
path's pins with their arrival in ns (the middle cut where long) and the
slack.

Setup, func, slow_1p08V_125C
----------------------------

::

    Startpoint: u_readout.u_scaler.store_select_lo[31]$_DFF_PN0_
    Endpoint: u_readout.u_scaler.select_store[7]$_DFF_PN0_
    Path Type: max
       2.8975 ^ u_readout.u_scaler.store_select_lo[31]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       3.6910 v u_readout.u_scaler.store_select_lo[31]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       4.7699 v fanout29822/X (sg13g2_buf_1)
       5.8668 v place26899/X (sg13g2_buf_1)
       6.5059 ^ _111931_/Y (sg13g2_a22oi_1)
       7.4325 v _111939_/Y (sg13g2_nand4_1)
       8.3460 ^ _111941_/Y (sg13g2_nor2_1)
       9.2327 v _111985_/Y (sg13g2_nand2_2)
       9.2454 v u_readout.u_scaler.select_store[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    9.3546   data required time
    -9.2454   data arrival time
    0.1092   slack (MET)

Hold, func, slow_1p08V_125C
---------------------------

::

    Startpoint: u_accumulation.u_bank1/write_imag[24]$_DFF_PN0_
    Endpoint: u_accumulation.u_bank1/u_mem_im.u_ram
    Path Type: min
       2.4128 ^ u_accumulation.u_bank1/write_imag[24]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       2.7684 ^ u_accumulation.u_bank1/write_imag[24]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       2.7695 ^ u_accumulation.u_bank1/u_mem_im.u_ram/B_DIN[24] (RM_IHPSG13_2P_256x32_c2_bm_bist)
    2.6643   data required time
    -2.7695   data arrival time
    0.1052   slack (MET)

Setup, func, typ_1p20V_25C
--------------------------

::

    Startpoint: mat_ready (input port clocked by core_clk)
    Endpoint: u_matrix.mat_data[29]$_DFFE_PN0P_
    Path Type: max
       1.8502 ^ u_readout.u_scaler.store_select_hi[37]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       5.2597 ^ input1/X (sg13g2_buf_1)
       5.3671 ^ _152757_/Y (sg13g2_nand2b_1)
       5.5611 ^ place24693/X (sg13g2_buf_4)
       5.8609 ^ place24692/X (sg13g2_buf_4)
       6.0665 ^ place24682/X (sg13g2_buf_1)
       6.2307 ^ place24681/X (sg13g2_buf_1)
       6.4194 ^ place24680/X (sg13g2_buf_1)
       6.6441 ^ place24679/X (sg13g2_buf_1)
       6.7221 v _161800_/Y (sg13g2_nor2_1)
       6.8139 ^ _161802_/Y (sg13g2_a21oi_1)
       6.8143 ^ u_matrix.mat_data[29]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    8.5100   data required time
    -6.8143   data arrival time
    1.6957   slack (MET)

Hold, func, typ_1p20V_25C
-------------------------

::

    Startpoint: u_accumulation.u_bank0/write_real[9]$_DFF_PN0_
    Endpoint: u_readout.section[0].word[11].value[9]$_DFF_PN0_
    Path Type: min
       1.6309 ^ u_accumulation.u_bank0/write_real[9]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       1.8350 v u_accumulation.u_bank0/write_real[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1.9803 v place23935/X (sg13g2_buf_4)
       1.9979 v u_readout.section[0].word[11].value[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    1.9057   data required time
    -1.9979   data arrival time
    0.0922   slack (MET)

Setup, func, fast_1p32V_m40C
----------------------------

::

    Startpoint: mat_ready (input port clocked by core_clk)
    Endpoint: u_matrix.mat_data[29]$_DFFE_PN0P_
    Path Type: max
       1.2700 ^ u_accumulation.u_buffer.element_a[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       4.6402 ^ input1/X (sg13g2_buf_1)
       4.7084 ^ _152757_/Y (sg13g2_nand2b_1)
       4.8223 ^ place24693/X (sg13g2_buf_4)
       5.0110 ^ place24692/X (sg13g2_buf_4)
       5.1523 ^ place24682/X (sg13g2_buf_1)
       5.2557 ^ place24681/X (sg13g2_buf_1)
       5.3740 ^ place24680/X (sg13g2_buf_1)
       5.5139 ^ place24679/X (sg13g2_buf_1)
       5.5615 v _161800_/Y (sg13g2_nor2_1)
       5.6183 ^ _161802_/Y (sg13g2_a21oi_1)
       5.6187 ^ u_matrix.mat_data[29]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    8.0642   data required time
    -5.6187   data arrival time
    2.4455   slack (MET)

Hold, func, fast_1p32V_m40C
---------------------------

::

    Startpoint: u_accumulation.u_bank1/write_imag[28]$_DFF_PN0_
    Endpoint: u_readout.section[1].word[11].value[60]$_DFF_PN0_
    Path Type: min
       1.0759 ^ u_accumulation.u_bank1/write_imag[28]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       1.2477 v u_accumulation.u_bank1/write_imag[28]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1.3382 v place23799/X (sg13g2_buf_1)
       1.3405 v u_readout.section[1].word[11].value[60]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    1.2927   data required time
    -1.3405   data arrival time
    0.0478   slack (MET)

Setup, shift, slow_1p08V_125C
-----------------------------

::

    Startpoint: u_ring.update_access[4]$_DFF_P_
    Endpoint: u_accumulation.u_issue.memory_write$_SDFF_PN0_
    Path Type: max
       0.0000 ^ u_ring.update_access[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.7525 ^ u_ring.update_access[4]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1.3803 v _159350_/Y (sg13g2_inv_1)
       1.5990 ^ _166434_/Y (sg13g2_a21oi_1)
       1.7453 v _166436_/Y (sg13g2_nor2_1)
       1.9116 ^ _166440_/Y (sg13g2_o21ai_1)
       2.0546 v _166442_/Y (sg13g2_nand2_1)
          ...
       3.9991 v _166539_/X (sg13g2_a21o_1)
       4.5067 ^ _166548_/Y (sg13g2_a221oi_1)
       4.7121 v _166558_/Y (sg13g2_nor3_1)
       5.0164 ^ _166683_/Y (sg13g2_a221oi_1)
       5.2388 v _166685_/Y (sg13g2_nand2b_1)
       5.7003 ^ _166953_/Y (sg13g2_nor3_1)
       5.7034 ^ u_accumulation.u_issue.memory_write$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
    6.8071   data required time
    -5.7034   data arrival time
    1.1037   slack (MET)

Hold, shift, slow_1p08V_125C
----------------------------

::

    Startpoint: u_readout.section[0].word[5].value[60]$_DFF_PN0_
    Endpoint: u_readout.section[0].word[0].value[60]$_DFF_PN0_
    Path Type: min
       2.9587 ^ u_readout.section[0].word[5].value[60]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       3.2801 v u_readout.section[0].word[5].value[60]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       3.2806 v u_readout.section[0].word[0].value[60]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
    3.1366   data required time
    -3.2806   data arrival time
    0.1440   slack (MET)

Setup, shift, typ_1p20V_25C
---------------------------

::

    Startpoint: u_ring.update_access[4]$_DFF_P_
    Endpoint: u_accumulation.u_issue.memory_write$_SDFF_PN0_
    Path Type: max
       0.0000 ^ u_ring.update_access[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.4595 ^ u_ring.update_access[4]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.8198 v _159350_/Y (sg13g2_inv_1)
       0.9514 ^ _166434_/Y (sg13g2_a21oi_1)
       1.0407 v _166436_/Y (sg13g2_nor2_1)
       1.1476 ^ _166440_/Y (sg13g2_o21ai_1)
       1.2356 v _166442_/Y (sg13g2_nand2_1)
          ...
       2.4137 v _166539_/X (sg13g2_a21o_1)
       2.7168 ^ _166548_/Y (sg13g2_a221oi_1)
       2.8346 v _166558_/Y (sg13g2_nor3_1)
       3.0235 ^ _166683_/Y (sg13g2_a221oi_1)
       3.1555 v _166685_/Y (sg13g2_nand2b_1)
       3.4278 ^ _166953_/Y (sg13g2_nor3_1)
       3.4307 ^ u_accumulation.u_issue.memory_write$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
    7.0165   data required time
    -3.4307   data arrival time
    3.5858   slack (MET)

Hold, shift, typ_1p20V_25C
--------------------------

::

    Startpoint: u_accumulation.u_bank0/write_real[9]$_DFF_PN0_
    Endpoint: u_readout.section[0].word[11].value[9]$_DFF_PN0_
    Path Type: min
       1.6309 ^ u_accumulation.u_bank0/write_real[9]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       1.8349 v u_accumulation.u_bank0/write_real[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1.9802 v place23935/X (sg13g2_buf_4)
       1.9978 v u_readout.section[0].word[11].value[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    1.9057   data required time
    -1.9978   data arrival time
    0.0922   slack (MET)

Setup, shift, fast_1p32V_m40C
-----------------------------

::

    Startpoint: u_ring.update_access[4]$_DFF_P_
    Endpoint: u_control.write_refused_held$_SDFFE_PN0P_
    Path Type: max
       0.0000 ^ u_ring.update_access[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.2909 ^ u_ring.update_access[4]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.5084 v _159350_/Y (sg13g2_inv_1)
       0.5918 ^ _166434_/Y (sg13g2_a21oi_1)
       0.6477 v _166436_/Y (sg13g2_nor2_1)
       0.7172 ^ _166440_/Y (sg13g2_o21ai_1)
       0.7732 v _166442_/Y (sg13g2_nand2_1)
          ...
       1.7873 v _166558_/Y (sg13g2_nor3_1)
       1.9032 ^ _166683_/Y (sg13g2_a221oi_1)
       1.9861 v _166685_/Y (sg13g2_nand2b_1)
       2.0566 ^ _166690_/Y (sg13g2_o21ai_1)
       2.1198 ^ _166692_/X (sg13g2_or3_1)
       2.1700 v _166694_/Y (sg13g2_a21oi_1)
       2.1704 v u_control.write_refused_held$_SDFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    7.1331   data required time
    -2.1704   data arrival time
    4.9627   slack (MET)

Hold, shift, fast_1p32V_m40C
----------------------------

::

    Startpoint: u_accumulation.u_bank1/write_imag[28]$_DFF_PN0_
    Endpoint: u_readout.section[1].word[11].value[60]$_DFF_PN0_
    Path Type: min
       1.0759 ^ u_accumulation.u_bank1/write_imag[28]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       1.2476 v u_accumulation.u_bank1/write_imag[28]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1.3382 v place23799/X (sg13g2_buf_1)
       1.3405 v u_readout.section[1].word[11].value[60]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    1.2927   data required time
    -1.3405   data arrival time
    0.0478   slack (MET)
