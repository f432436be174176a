r41: worst paths at sign-off
============================

Written by scripts/path_excerpts.py from the timing reports of the sign-off
command's run on r41. Each excerpt keeps the start, the end, the data
path's pins with their arrival in ns (the middle cut where long) and the
slack.

Setup, func, slow_1p08V_125C
----------------------------

::

    Startpoint: u_accumulation.u_buffer.element_a[15]$_DFF_PN0_
    Endpoint: u_accumulation.u_lane0.imag_imag_low[16]$_DFF_PN0_
    Path Type: max
       2.9159 ^ u_accumulation.u_buffer.element_a[15]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       3.2921 ^ u_accumulation.u_buffer.element_a[15]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       3.4602 ^ place29053/X (sg13g2_buf_8)
       3.5502 v _110797_/Y (sg13g2_nand2_2)
       3.7260 ^ _110799_/Y (sg13g2_xnor2_1)
       3.9651 ^ _110801_/Y (sg13g2_xnor2_1)
       4.4326 ^ _110809_/X (sg13g2_xor2_1)
          ...
       8.9425 ^ place20246/X (sg13g2_buf_1)
       8.9970 v _111057_/Y (sg13g2_nor3_1)
       9.1921 v _111058_/X (sg13g2_a21o_1)
       9.4056 ^ _111060_/Y (sg13g2_a221oi_1)
       9.6882 ^ _111064_/Y (sg13g2_xnor2_1)
       9.8944 ^ place20155/X (sg13g2_buf_8)
       9.8992 ^ u_accumulation.u_lane0.imag_imag_low[16]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    9.5524   data required time
    -9.8992   data arrival time
    -0.3468   slack (VIOLATED)

Hold, func, slow_1p08V_125C
---------------------------

::

    Startpoint: u_accumulation.u_bank1/write_real[31]$_DFF_PN0_
    Endpoint: u_accumulation.u_bank1/u_mem_re.u_ram
    Path Type: min
       2.4402 ^ u_accumulation.u_bank1/write_real[31]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       2.7962 ^ u_accumulation.u_bank1/write_real[31]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       2.7973 ^ u_accumulation.u_bank1/u_mem_re.u_ram/B_DIN[31] (RM_IHPSG13_2P_256x32_c2_bm_bist)
    2.7540   data required time
    -2.7973   data arrival time
    0.0433   slack (MET)

Setup, func, typ_1p20V_25C
--------------------------

::

    Startpoint: mat_ready (input port clocked by core_clk)
    Endpoint: u_matrix.skid_data[42]$_DFFE_PN0P_
    Path Type: max
       1.8741 ^ u_readout.section[2].word[4].value[34]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       5.2646 v input1/X (sg13g2_buf_1)
       5.3771 v _153089_/Y (sg13g2_nand2b_1)
       5.6855 ^ _157556_/Y (sg13g2_nor3_1)
       5.8746 ^ place23273/X (sg13g2_buf_16)
       6.1410 ^ place23265/X (sg13g2_buf_4)
       6.3671 ^ fanout29314/X (sg13g2_buf_2)
       6.7133 ^ place23264/X (sg13g2_buf_1)
       6.9651 v _157982_/X (sg13g2_mux2_1)
       6.9656 v u_matrix.skid_data[42]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    8.5481   data required time
    -6.9656   data arrival time
    1.5825   slack (MET)

Hold, func, typ_1p20V_25C
-------------------------

::

    Startpoint: u_accumulation.gen_lane2.u_bank2/late3_real[26]$_DFF_PN0_
    Endpoint: u_readout.section[2].word[3].value[53]$_DFF_PN0_
    Path Type: min
       1.6324 ^ u_accumulation.gen_lane2.u_bank2/late3_real[26]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       1.8220 ^ u_accumulation.gen_lane2.u_bank2/late3_real[26]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1.8225 ^ u_readout.section[2].word[3].value[53]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
    1.7366   data required time
    -1.8225   data arrival time
    0.0858   slack (MET)

Setup, func, fast_1p32V_m40C
----------------------------

::

    Startpoint: mat_ready (input port clocked by core_clk)
    Endpoint: u_matrix.skid_data[42]$_DFFE_PN0P_
    Path Type: max
       1.2856 ^ u_matrix.stream[355]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       4.6450 v input1/X (sg13g2_buf_1)
       4.7208 v _153089_/Y (sg13g2_nand2b_1)
       4.9201 ^ _157556_/Y (sg13g2_nor3_1)
       5.0359 ^ place23273/X (sg13g2_buf_16)
       5.2336 ^ place23265/X (sg13g2_buf_4)
       5.3684 ^ fanout29314/X (sg13g2_buf_2)
       5.5910 ^ place23264/X (sg13g2_buf_1)
       5.7507 v _157982_/X (sg13g2_mux2_1)
       5.7512 v u_matrix.skid_data[42]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    8.0991   data required time
    -5.7512   data arrival time
    2.3479   slack (MET)

Hold, func, fast_1p32V_m40C
---------------------------

::

    Startpoint: u_readout.section[2].word[2].value[54]$_DFF_PN0_
    Endpoint: u_readout.section_words[184]$_DFF_PN0_
    Path Type: min
       1.2030 ^ u_readout.section[2].word[2].value[54]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       1.3349 v u_readout.section[2].word[2].value[54]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1.3351 v u_readout.section_words[184]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
    1.3090   data required time
    -1.3351   data arrival time
    0.0261   slack (MET)

Setup, shift, slow_1p08V_125C
-----------------------------

::

    Startpoint: u_ring.update_access[3]$_DFF_P_
    Endpoint: u_accumulation.u_issue.memory_write$_SDFF_PN0_
    Path Type: max
       0.0000 ^ u_ring.update_access[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.6462 v u_ring.update_access[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.9599 v place23909/X (sg13g2_buf_1)
       1.2103 ^ _164247_/Y (sg13g2_nor2b_1)
       1.3231 v _164249_/Y (sg13g2_nor2_1)
       1.6068 ^ _164252_/Y (sg13g2_o21ai_1)
       1.7650 v _164254_/Y (sg13g2_nand2_1)
          ...
       3.5859 v _164342_/Y (sg13g2_xnor2_1)
       3.6952 ^ _164353_/Y (sg13g2_nand3_1)
       3.8936 ^ _164359_/X (sg13g2_a21o_1)
       4.0106 v _164364_/Y (sg13g2_a21oi_1)
       4.4080 ^ _164608_/Y (sg13g2_a221oi_1)
       5.1727 ^ _164947_/X (sg13g2_and4_1)
       5.1897 ^ u_accumulation.u_issue.memory_write$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
    6.7793   data required time
    -5.1897   data arrival time
    1.5896   slack (MET)

Hold, shift, slow_1p08V_125C
----------------------------

::

    Startpoint: u_accumulation.gen_lane2.u_bank2/late3_real[26]$_DFF_PN0_
    Endpoint: u_readout.section[2].word[3].value[53]$_DFF_PN0_
    Path Type: min
       2.5544 ^ u_accumulation.gen_lane2.u_bank2/late3_real[26]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       2.8648 v u_accumulation.gen_lane2.u_bank2/late3_real[26]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       2.8653 v u_readout.section[2].word[3].value[53]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
    2.7350   data required time
    -2.8653   data arrival time
    0.1302   slack (MET)

Setup, shift, typ_1p20V_25C
---------------------------

::

    Startpoint: u_ring.update_access[3]$_DFF_P_
    Endpoint: u_accumulation.u_issue.memory_write$_SDFF_PN0_
    Path Type: max
       0.0000 ^ u_ring.update_access[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.3856 v u_ring.update_access[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.5699 v place23909/X (sg13g2_buf_1)
       0.7282 ^ _164247_/Y (sg13g2_nor2b_1)
       0.7964 v _164249_/Y (sg13g2_nor2_1)
       0.9816 ^ _164252_/Y (sg13g2_o21ai_1)
       1.0760 v _164254_/Y (sg13g2_nand2_1)
          ...
       2.2094 v _164342_/Y (sg13g2_xnor2_1)
       2.2755 ^ _164353_/Y (sg13g2_nand3_1)
       2.3959 ^ _164359_/X (sg13g2_a21o_1)
       2.4661 v _164364_/Y (sg13g2_a21oi_1)
       2.7116 ^ _164608_/Y (sg13g2_a221oi_1)
       3.1566 ^ _164947_/X (sg13g2_and4_1)
       3.1720 ^ u_accumulation.u_issue.memory_write$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
    7.0018   data required time
    -3.1720   data arrival time
    3.8299   slack (MET)

Hold, shift, typ_1p20V_25C
--------------------------

::

    Startpoint: u_accumulation.gen_lane2.u_bank2/late3_real[26]$_DFF_PN0_
    Endpoint: u_readout.section[2].word[3].value[53]$_DFF_PN0_
    Path Type: min
       1.6324 ^ u_accumulation.gen_lane2.u_bank2/late3_real[26]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       1.8220 ^ u_accumulation.gen_lane2.u_bank2/late3_real[26]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1.8224 ^ u_readout.section[2].word[3].value[53]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
    1.7366   data required time
    -1.8224   data arrival time
    0.0858   slack (MET)

Setup, shift, fast_1p32V_m40C
-----------------------------

::

    Startpoint: u_ring.update_access[3]$_DFF_P_
    Endpoint: u_accumulation.u_issue.memory_write$_SDFF_PN0_
    Path Type: max
       0.0000 ^ u_ring.update_access[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.2475 v u_ring.update_access[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.3647 v place23909/X (sg13g2_buf_1)
       0.4662 ^ _164247_/Y (sg13g2_nor2b_1)
       0.5088 v _164249_/Y (sg13g2_nor2_1)
       0.6300 ^ _164252_/Y (sg13g2_o21ai_1)
       0.6895 v _164254_/Y (sg13g2_nand2_1)
          ...
       1.4105 v _164342_/Y (sg13g2_xnor2_1)
       1.4499 ^ _164353_/Y (sg13g2_nand3_1)
       1.5286 ^ _164359_/X (sg13g2_a21o_1)
       1.5758 v _164364_/Y (sg13g2_a21oi_1)
       1.7264 ^ _164608_/Y (sg13g2_a221oi_1)
       1.9957 ^ _164947_/X (sg13g2_and4_1)
       2.0094 ^ u_accumulation.u_issue.memory_write$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
    7.1085   data required time
    -2.0094   data arrival time
    5.0991   slack (MET)

Hold, shift, fast_1p32V_m40C
----------------------------

::

    Startpoint: u_readout.section[2].word[2].value[54]$_DFF_PN0_
    Endpoint: u_readout.section_words[184]$_DFF_PN0_
    Path Type: min
       1.2030 ^ u_readout.section[2].word[2].value[54]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       1.3349 v u_readout.section[2].word[2].value[54]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1.3351 v u_readout.section_words[184]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
    1.3090   data required time
    -1.3351   data arrival time
    0.0261   slack (MET)
