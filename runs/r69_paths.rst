r69: worst paths at sign-off
============================

Written by scripts/path_excerpts.py from the timing reports of the sign-off
command's run on r69. Each excerpt keeps the start, the end, the data
path's pins with their arrival in ns (the middle cut where long) and the
slack.

Setup, func, slow_1p08V_125C
----------------------------

::

    Startpoint: u_accumulation.gen_lane2.u_bank2/loop_select$_DFF_PN0_
    Endpoint: u_accumulation.gen_lane2.u_bank2/saturated$_DFF_PN0_
    Path Type: max
       2.5746 ^ u_accumulation.gen_lane2.u_bank2/loop_select$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
       3.2206 ^ u_accumulation.gen_lane2.u_bank2/loop_select$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
       3.5940 ^ u_accumulation.gen_lane2.u_bank2/place19309/X (sg13g2_buf_2)
       3.9839 ^ u_accumulation.gen_lane2.u_bank2/_1190_/X (sg13g2_mux2_1)
       4.1670 v u_accumulation.gen_lane2.u_bank2/_1206_/Y (sg13g2_a22oi_1)
       4.5303 ^ u_accumulation.gen_lane2.u_bank2/_1208_/Y (sg13g2_o21ai_1)
       4.8357 ^ u_accumulation.gen_lane2.u_bank2/_1227_/X (sg13g2_or4_1)
          ...
       7.6015 ^ u_accumulation.gen_lane2.u_bank2/_1438_/X (sg13g2_and2_2)
       7.9601 ^ u_accumulation.gen_lane2.u_bank2/place15026/X (sg13g2_buf_4)
       8.1706 ^ u_accumulation.gen_lane2.u_bank2/place15021/X (sg13g2_buf_1)
       8.4379 ^ status_eco_tap_10/X (sg13g2_buf_2)
       8.6666 ^ status_eco_bank2_limited/X (sg13g2_or4_1)
       8.8185 ^ status_eco_bank2_event/X (sg13g2_and2_1)
       8.8191 ^ u_accumulation.gen_lane2.u_bank2/saturated$_DFF_PN0_/D (sg13g2_sdfrbpq_2)
    9.2964   data required time
    -8.8191   data arrival time
    0.4774   slack (MET)

Hold, func, slow_1p08V_125C
---------------------------

::

    Startpoint: u_accumulation.u_bank0/real2[14]$_DFF_PN0_
    Endpoint: u_matrix.stream[1527]$_DFF_P_
    Path Type: min
       2.3965 ^ u_accumulation.u_bank0/real2[14]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       2.7456 v u_accumulation.u_bank0/real2[14]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       2.7461 v u_matrix.stream[1527]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
    2.5196   data required time
    -2.7461   data arrival time
    0.2264   slack (MET)

Setup, func, typ_1p20V_25C
--------------------------

::

    Startpoint: mat_ready (input port clocked by core_clk)
    Endpoint: u_matrix.skid_data[63]$_DFFE_PN0P_
    Path Type: max
       1.7540 ^ u_matrix.stream[90]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       5.1500 v input1/X (sg13g2_buf_4)
       5.2921 v _140144_/Y (sg13g2_nand2b_1)
       5.5022 ^ _143027_/Y (sg13g2_nor3_2)
       5.6519 ^ place16959/X (sg13g2_buf_16)
       5.7966 ^ wire22340/X (sg13g2_buf_8)
       6.0245 ^ place16948/X (sg13g2_buf_4)
       6.2831 ^ place16943/X (sg13g2_buf_1)
       6.4809 ^ place16942/X (sg13g2_buf_1)
       6.6756 v _149177_/X (sg13g2_mux2_1)
       6.6758 v u_matrix.skid_data[63]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    8.4648   data required time
    -6.6758   data arrival time
    1.7891   slack (MET)

Hold, func, typ_1p20V_25C
-------------------------

::

    Startpoint: u_matrix.work_word[26].value[30]$_DFF_P_
    Endpoint: u_matrix.work_word[32].value[30]$_DFF_P_
    Path Type: min
       1.6243 ^ u_matrix.work_word[26].value[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1.8835 v u_matrix.work_word[26].value[30]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1.8851 v u_matrix.work_word[32].value[30]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
    1.7617   data required time
    -1.8851   data arrival time
    0.1233   slack (MET)

Setup, func, fast_1p32V_m40C
----------------------------

::

    Startpoint: mat_ready (input port clocked by core_clk)
    Endpoint: u_matrix.skid_data[63]$_DFFE_PN0P_
    Path Type: max
       1.1680 ^ u_matrix.stream[1488]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       4.5305 v input1/X (sg13g2_buf_4)
       4.6288 v _140144_/Y (sg13g2_nand2b_1)
       4.7647 ^ _143027_/Y (sg13g2_nor3_2)
       4.8586 ^ place16959/X (sg13g2_buf_16)
       4.9530 ^ wire22340/X (sg13g2_buf_8)
       5.0962 ^ place16948/X (sg13g2_buf_4)
       5.2669 ^ place16943/X (sg13g2_buf_1)
       5.3943 ^ place16942/X (sg13g2_buf_1)
       5.5177 v _149177_/X (sg13g2_mux2_1)
       5.5179 v u_matrix.skid_data[63]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    7.9970   data required time
    -5.5179   data arrival time
    2.4791   slack (MET)

Hold, func, fast_1p32V_m40C
---------------------------

::

    Startpoint: u_readout.u_scaler.select_store[9]$_DFF_PN0_
    Endpoint: u_readout.section[0].word[4].value[1]$_DFF_PN0_
    Path Type: min
       0.8398 ^ u_readout.u_scaler.select_store[9]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
       1.0151 v u_readout.u_scaler.select_store[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
       1.2802 v hold22609/X (sg13g2_dlygate4sd3_1)
       1.2806 v u_readout.section[0].word[4].value[1]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
    1.2222   data required time
    -1.2806   data arrival time
    0.0584   slack (MET)

Setup, shift, slow_1p08V_125C
-----------------------------

::

    Startpoint: u_ring.update_access[3]$_DFF_P_
    Endpoint: u_accumulation.u_issue.memory_write$_SDFF_PN0_
    Path Type: max
       0.0000 ^ u_ring.update_access[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
       0.6104 v u_ring.update_access[3]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
       0.9657 v place17576/X (sg13g2_buf_2)
       1.1696 v _141681_/Y (sg13g2_nand2b_1)
       1.3789 ^ _141685_/Y (sg13g2_a21oi_1)
       1.5381 v _141696_/Y (sg13g2_o21ai_1)
       1.7451 ^ _141700_/Y (sg13g2_a21oi_2)
          ...
       2.9572 v _141738_/X (sg13g2_a21o_1)
       3.2933 ^ _141763_/Y (sg13g2_a221oi_1)
       3.5041 v _141786_/Y (sg13g2_nor4_2)
       3.7659 v _141787_/X (sg13g2_a21o_1)
       4.0580 ^ _142045_/Y (sg13g2_nor3_2)
       4.5199 ^ _142442_/X (sg13g2_and4_2)
       4.5224 ^ u_accumulation.u_issue.memory_write$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
    6.9228   data required time
    -4.5224   data arrival time
    2.4005   slack (MET)

Hold, shift, slow_1p08V_125C
----------------------------

::

    Startpoint: u_accumulation.u_bank0/real2[14]$_DFF_PN0_
    Endpoint: u_matrix.stream[1527]$_DFF_P_
    Path Type: min
       2.3965 ^ u_accumulation.u_bank0/real2[14]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       2.7456 v u_accumulation.u_bank0/real2[14]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       2.7461 v u_matrix.stream[1527]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
    2.5196   data required time
    -2.7461   data arrival time
    0.2265   slack (MET)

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
       2.7871 ^ u_control.write_refused_held$_SDFFE_PN0P_/D (sg13g2_sdfrbpq_2)
    7.0754   data required time
    -2.7871   data arrival time
    4.2883   slack (MET)

Hold, shift, typ_1p20V_25C
--------------------------

::

    Startpoint: u_matrix.work_word[26].value[30]$_DFF_P_
    Endpoint: u_matrix.work_word[32].value[30]$_DFF_P_
    Path Type: min
       1.6243 ^ u_matrix.work_word[26].value[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1.8835 v u_matrix.work_word[26].value[30]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1.8850 v u_matrix.work_word[32].value[30]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
    1.7617   data required time
    -1.8850   data arrival time
    0.1233   slack (MET)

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

    Startpoint: u_readout.u_scaler.select_store[9]$_DFF_PN0_
    Endpoint: u_readout.section[0].word[4].value[1]$_DFF_PN0_
    Path Type: min
       0.8398 ^ u_readout.u_scaler.select_store[9]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
       1.0151 v u_readout.u_scaler.select_store[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
       1.2802 v hold22609/X (sg13g2_dlygate4sd3_1)
       1.2806 v u_readout.section[0].word[4].value[1]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
    1.2222   data required time
    -1.2806   data arrival time
    0.0584   slack (MET)
