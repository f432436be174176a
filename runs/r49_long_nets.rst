Long nets on the worst setup paths, r46 and r49
===============================================

``make long-nets`` lists every net over 100 um on the paths of the 200 worst
setup endpoints at slow, with its routed length, its loads, its driver's
cell and the number of those paths that pass it. Both lists below were made
on the ECO's layout of the run with the sign-off command's parasitics at
slow, r46's by the same timer commands and join before they became the make
target, and both are cut after the 30 longest nets.

r46, release 1.2
----------------

::

    Endpoints: 200, slack 0.166 to 0.549 ns
    Nets over 100 um on their paths: 154
    Length (um) Loads Driver cell              Paths Driver
           1034     7 sg13g2_buf_8                14 place23457
            893     1 sg13g2_buf_8                 1 place21577
            881     7 sg13g2_buf_8                17 place26130
            674     8 sg13g2_buf_1                22 u_accumulation.u_bank1/fanout29908
            575     1 sg13g2_buf_8                 1 place20429
            559     6 sg13g2_buf_8                15 u_accumulation.u_bank1/place20715
            544     6 sg13g2_buf_8                29 u_accumulation.u_bank0/place25744
            542     7 sg13g2_or3_2                 9 u_accumulation.gen_lane2.u_bank2/_1418_
            504     7 sg13g2_buf_8                 8 place23447
            491     1 sg13g2_buf_8                 1 place20428
            490     7 sg13g2_buf_1                 1 place29418
            461     8 sg13g2_buf_4                 2 fanout30003
            442     1 sg13g2_buf_4                 1 place20435
            441     8 sg13g2_buf_2                 2 place27904
            440     8 sg13g2_and2_2               22 u_accumulation.u_bank0/_1438_
            436     7 sg13g2_buf_8                 1 place27738
            436     8 sg13g2_buf_4                17 place26108
            427     1 sg13g2_buf_8                 1 place20427
            421     6 sg13g2_buf_2                 7 u_accumulation.u_bank0/place20723
            420     1 sg13g2_buf_8                 1 place20446
            416     1 sg13g2_buf_4                 1 place20422
            408     1 sg13g2_buf_4                 1 place20471
            404     6 sg13g2_buf_4                 1 u_accumulation.u_bank1/place20711
            381     6 sg13g2_sdfrbpq_2            21 u_accumulation.gen_lane2.u_bank2/loop_select$_DFF_PN0_
            380     7 sg13g2_buf_8                 1 place29381
            370     8 sg13g2_nor2_2               15 u_accumulation.u_bank1/_1820_
            366     1 sg13g2_buf_2                 1 place20445
            365     8 sg13g2_buf_2                 4 fanout30034
            359     1 sg13g2_buf_8                 1 place20431
            356     1 sg13g2_buf_8                 1 place20434
        ...
    Drive-1 drivers among them: 53

r49, release 1.3 candidate
--------------------------

::

    Endpoints: 200, slack 0.575 to 0.991 ns
    Nets over 100 um on their paths: 72
    Length (um) Loads Driver cell              Paths Driver
            754     7 sg13g2_buf_8                26 u_accumulation.u_bank1/wire24942
            730     6 sg13g2_buf_8                10 wire22340
            628     6 sg13g2_buf_8                 6 place19539
            593     2 sg13g2_buf_16               10 place16959
            533     6 sg13g2_buf_4                24 u_accumulation.gen_lane2.u_bank2/place15020
            484     8 sg13g2_buf_4                32 u_accumulation.u_bank1/fanout22127
            466     8 sg13g2_buf_4                 9 place16948
            450     7 sg13g2_sdfrbpq_2            44 u_accumulation.gen_lane2.u_bank2/loop_select$_DFF_PN0_
            435     7 sg13g2_buf_4                 1 u_accumulation.u_bank1/place15047
            422     8 sg13g2_buf_4                68 fanout22055
            403     8 sg13g2_buf_4                17 u_accumulation.u_bank0/fanout22150
            377     8 sg13g2_buf_2                 6 place18338
            346     8 sg13g2_buf_4                36 place18242
            318     8 sg13g2_buf_4                15 u_accumulation.gen_lane2.u_bank2/place15026
            291     8 sg13g2_buf_8                29 u_accumulation.gen_lane2.u_bank2/place19308
            265     8 sg13g2_buf_2                 9 fanout22056
            265     8 sg13g2_or2_2                29 u_accumulation.gen_lane2.u_bank2/_1725_
            254     8 sg13g2_buf_4                17 u_accumulation.u_bank0/place15055
            249     8 sg13g2_and2_2               15 u_accumulation.gen_lane2.u_bank2/_1438_
            224     6 sg13g2_buf_2                 1 place17127
            223     6 sg13g2_nand2_2              17 u_accumulation.u_bank0/_1900_
            203     7 sg13g2_buf_2                 8 place18172
            200     2 sg13g2_buf_2                17 u_accumulation.u_bank0/place15310
            189     8 sg13g2_buf_2                17 u_accumulation.u_bank0/place19144
            189     6 sg13g2_nor2_2               15 u_accumulation.gen_lane2.u_bank2/_1253_
            187     8 sg13g2_buf_2                26 place18234
            186     3 sg13g2_a21o_2                1 _112411_
            184     3 sg13g2_buf_2                 1 place15268
            177     8 sg13g2_buf_2                 1 place17125
            177     6 sg13g2_buf_2                 8 place18374
        ...
    Drive-1 drivers among them: 15
