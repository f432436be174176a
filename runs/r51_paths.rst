r51: worst paths at sign-off
============================

Written by scripts/path_excerpts.py from the timing reports of the sign-off
command's run on r51. Each excerpt keeps the start, the end, the data
path's pins with their arrival in ns (the middle cut where long) and the
slack.

Setup, func, slow_1p08V_125C
----------------------------

::

    Startpoint: u_readout.u_scaler.multiplier[7]$_DFF_PN0_
    Endpoint: u_readout.u_scaler.u_multiply_i.sum_q[21]$_DFF_PN0_
    Path Type: max
       2.3719 ^ u_readout.u_scaler.multiplier[7]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
       2.8802 ^ u_readout.u_scaler.multiplier[7]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
       3.5812 ^ hold24698/X (sg13g2_dlygate4sd3_1)
       3.8573 ^ fanout22055/X (sg13g2_buf_4)
       4.1691 ^ place18242/X (sg13g2_buf_4)
       4.4914 ^ place18235/X (sg13g2_buf_1)
       4.8129 ^ place18234/X (sg13g2_buf_2)
          ...
       6.9634 ^ _137003_/Y (sg13g2_o21ai_1)
       7.3590 ^ _137030_/Y (sg13g2_xnor2_1)
       7.6519 ^ _137284_/X (sg13g2_xor2_1)
       7.9319 ^ _137286_/Y (sg13g2_xnor2_1)
       8.1947 ^ _137288_/X (sg13g2_xor2_1)
       8.3908 ^ _137290_/Y (sg13g2_xnor2_1)
       8.3917 ^ u_readout.u_scaler.u_multiply_i.sum_q[21]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    8.9665   data required time
    -8.3917   data arrival time
    0.5748   slack (MET)

Hold, func, slow_1p08V_125C
---------------------------

::

    Startpoint: u_accumulation.u_bank0/real2[14]$_DFF_PN0_
    Endpoint: u_matrix.stream[1527]$_DFF_P_
    Path Type: min
       2.3958 ^ u_accumulation.u_bank0/real2[14]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       2.7449 v u_accumulation.u_bank0/real2[14]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       2.7454 v u_matrix.stream[1527]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
    2.5184   data required time
    -2.7454   data arrival time
    0.2269   slack (MET)

Setup, func, typ_1p20V_25C
--------------------------

::

    Startpoint: mat_ready (input port clocked by core_clk)
    Endpoint: u_matrix.skid_data[63]$_DFFE_PN0P_
    Path Type: max
       1.7530 ^ u_matrix.stream[341]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       5.1491 v input1/X (sg13g2_buf_4)
       5.2911 v _140144_/Y (sg13g2_nand2b_1)
       5.5013 ^ _143027_/Y (sg13g2_nor3_2)
       5.6509 ^ place16959/X (sg13g2_buf_16)
       5.7956 ^ wire22340/X (sg13g2_buf_8)
       6.0235 ^ place16948/X (sg13g2_buf_4)
       6.2821 ^ place16943/X (sg13g2_buf_1)
       6.4799 ^ place16942/X (sg13g2_buf_1)
       6.6747 v _149177_/X (sg13g2_mux2_1)
       6.6748 v u_matrix.skid_data[63]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    8.4645   data required time
    -6.6748   data arrival time
    1.7898   slack (MET)

Hold, func, typ_1p20V_25C
-------------------------

::

    Startpoint: u_matrix.work_word[26].value[30]$_DFF_P_
    Endpoint: u_matrix.work_word[32].value[30]$_DFF_P_
    Path Type: min
       1.6221 ^ u_matrix.work_word[26].value[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1.8812 v u_matrix.work_word[26].value[30]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1.8828 v u_matrix.work_word[32].value[30]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
    1.7613   data required time
    -1.8828   data arrival time
    0.1214   slack (MET)

Setup, func, fast_1p32V_m40C
----------------------------

::

    Startpoint: mat_ready (input port clocked by core_clk)
    Endpoint: u_matrix.skid_data[63]$_DFFE_PN0P_
    Path Type: max
       1.1674 ^ u_accumulation.u_bank1/slot4[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       4.5300 v input1/X (sg13g2_buf_4)
       4.6282 v _140144_/Y (sg13g2_nand2b_1)
       4.7641 ^ _143027_/Y (sg13g2_nor3_2)
       4.8580 ^ place16959/X (sg13g2_buf_16)
       4.9524 ^ wire22340/X (sg13g2_buf_8)
       5.0956 ^ place16948/X (sg13g2_buf_4)
       5.2663 ^ place16943/X (sg13g2_buf_1)
       5.3937 ^ place16942/X (sg13g2_buf_1)
       5.5172 v _149177_/X (sg13g2_mux2_1)
       5.5173 v u_matrix.skid_data[63]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    7.9969   data required time
    -5.5173   data arrival time
    2.4796   slack (MET)

Hold, func, fast_1p32V_m40C
---------------------------

::

    Startpoint: u_matrix.work_word[26].value[30]$_DFF_P_
    Endpoint: u_matrix.work_word[32].value[30]$_DFF_P_
    Path Type: min
       1.0886 ^ u_matrix.work_word[26].value[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1.2581 v u_matrix.work_word[26].value[30]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1.2596 v u_matrix.work_word[32].value[30]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
    1.2019   data required time
    -1.2596   data arrival time
    0.0578   slack (MET)

Setup, shift, slow_1p08V_125C
-----------------------------

::

    Startpoint: u_ring.update_access[3]$_DFF_P_
    Endpoint: u_accumulation.u_issue.memory_write$_SDFF_PN0_
    Path Type: max
       0.0000 ^ u_ring.update_access[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
       0.6105 v u_ring.update_access[3]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
       0.9657 v place17576/X (sg13g2_buf_2)
       1.1696 v _141681_/Y (sg13g2_nand2b_1)
       1.3789 ^ _141685_/Y (sg13g2_a21oi_1)
       1.5381 v _141696_/Y (sg13g2_o21ai_1)
       1.7451 ^ _141700_/Y (sg13g2_a21oi_2)
          ...
       2.9571 v _141738_/X (sg13g2_a21o_1)
       3.2932 ^ _141763_/Y (sg13g2_a221oi_1)
       3.5040 v _141786_/Y (sg13g2_nor4_2)
       3.7658 v _141787_/X (sg13g2_a21o_1)
       4.0579 ^ _142045_/Y (sg13g2_nor3_2)
       4.5198 ^ _142442_/X (sg13g2_and4_2)
       4.5222 ^ u_accumulation.u_issue.memory_write$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
    6.9229   data required time
    -4.5222   data arrival time
    2.4007   slack (MET)

Hold, shift, slow_1p08V_125C
----------------------------

::

    Startpoint: u_accumulation.u_bank0/real2[14]$_DFF_PN0_
    Endpoint: u_matrix.stream[1527]$_DFF_P_
    Path Type: min
       2.3958 ^ u_accumulation.u_bank0/real2[14]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       2.7449 v u_accumulation.u_bank0/real2[14]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       2.7454 v u_matrix.stream[1527]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
    2.5184   data required time
    -2.7454   data arrival time
    0.2270   slack (MET)

Setup, shift, typ_1p20V_25C
---------------------------

::

    Startpoint: u_ring.update_access[3]$_DFF_P_
    Endpoint: u_control.write_refused_held$_SDFFE_PN0P_
    Path Type: max
       0.0000 ^ u_ring.update_access[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
       0.3686 v u_ring.update_access[3]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
       0.5820 v place17576/X (sg13g2_buf_2)
       0.7644 v _141793_/Y (sg13g2_nand2b_1)
       0.9369 ^ _141798_/Y (sg13g2_a21oi_1)
       1.0225 v _141800_/Y (sg13g2_o21ai_1)
       1.2018 v _141803_/X (sg13g2_a21o_1)
          ...
       2.2454 v _141912_/Y (sg13g2_nand2b_2)
       2.4213 ^ _141919_/Y (sg13g2_a221oi_1)
       2.5294 v _142045_/Y (sg13g2_nor3_2)
       2.6343 ^ _142051_/Y (sg13g2_o21ai_1)
       2.7118 v _142054_/Y (sg13g2_a22oi_1)
       2.7869 ^ _142056_/Y (sg13g2_nor2_1)
       2.7870 ^ u_control.write_refused_held$_SDFFE_PN0P_/D (sg13g2_sdfrbpq_2)
    7.0753   data required time
    -2.7870   data arrival time
    4.2883   slack (MET)

Hold, shift, typ_1p20V_25C
--------------------------

::

    Startpoint: u_matrix.work_word[26].value[30]$_DFF_P_
    Endpoint: u_matrix.work_word[32].value[30]$_DFF_P_
    Path Type: min
       1.6221 ^ u_matrix.work_word[26].value[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1.8812 v u_matrix.work_word[26].value[30]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1.8828 v u_matrix.work_word[32].value[30]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
    1.7613   data required time
    -1.8828   data arrival time
    0.1214   slack (MET)

Setup, shift, fast_1p32V_m40C
-----------------------------

::

    Startpoint: u_ring.update_access[3]$_DFF_P_
    Endpoint: u_control.write_refused_held$_SDFFE_PN0P_
    Path Type: max
       0.0000 ^ u_ring.update_access[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
       0.2341 v u_ring.update_access[3]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
       0.3716 v place17576/X (sg13g2_buf_2)
       0.4917 v _141793_/Y (sg13g2_nand2b_1)
       0.6019 ^ _141798_/Y (sg13g2_a21oi_1)
       0.6558 v _141800_/Y (sg13g2_o21ai_1)
       0.7724 v _141803_/X (sg13g2_a21o_1)
          ...
       1.4394 v _141912_/Y (sg13g2_nand2b_2)
       1.5512 ^ _141919_/Y (sg13g2_a221oi_1)
       1.6172 v _142045_/Y (sg13g2_nor3_2)
       1.6852 ^ _142051_/Y (sg13g2_o21ai_1)
       1.7344 v _142054_/Y (sg13g2_a22oi_1)
       1.7810 ^ _142056_/Y (sg13g2_nor2_1)
       1.7811 ^ u_control.write_refused_held$_SDFFE_PN0P_/D (sg13g2_sdfrbpq_2)
    7.1424   data required time
    -1.7811   data arrival time
    5.3613   slack (MET)

Hold, shift, fast_1p32V_m40C
----------------------------

::

    Startpoint: u_matrix.work_word[26].value[30]$_DFF_P_
    Endpoint: u_matrix.work_word[32].value[30]$_DFF_P_
    Path Type: min
       1.0886 ^ u_matrix.work_word[26].value[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1.2581 v u_matrix.work_word[26].value[30]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1.2596 v u_matrix.work_word[32].value[30]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
    1.2019   data required time
    -1.2596   data arrival time
    0.0578   slack (MET)
