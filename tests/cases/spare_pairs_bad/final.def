VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pteropod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 1200000 ) ;

COMPONENTS 64 ;
    - u_lane0.slip_pending$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 200000 1000000 ) N ;
    - u_lane0.slip_request$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 210000 1000000 ) N ;
    - u_lane0.u_slip_ack_sync.stage1$_DFF_PP1_ sg13g2_sdfrbpq_1 + PLACED ( 220000 1000000 ) N ;
    - u_lane0.u_slip_ack_sync.stage2$_DFF_PP1_ sg13g2_sdfrbpq_1 + PLACED ( 230000 1000000 ) N ;
    - u_lane0.u_slip_sync.stage1$_DFF_PP1_ sg13g2_sdfrbpq_1 + PLACED ( 240000 1000000 ) N ;
    - u_lane0.u_slip_sync.stage2$_DFF_PP1_ sg13g2_sdfrbpq_1 + PLACED ( 250000 1000000 ) N ;
    - u_lane0.slip_ack$_DFF_PP1_ sg13g2_sdfrbpq_1 + PLACED ( 260000 1000000 ) N ;
    - u_lane0.slip$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 270000 1000000 ) N ;
    - u_lane0._0001_ sg13g2_a21oi_1 + PLACED ( 210000 1020000 ) N ;
    - u_lane0._0002_ sg13g2_a21oi_1 + PLACED ( 220000 1020000 ) N ;
    - u_lane0._0003_ sg13g2_nor2b_1 + PLACED ( 230000 1020000 ) N ;
    - u_lane0._0004_ sg13g2_inv_1 + PLACED ( 240000 1020000 ) N ;
    - u_lane0._0005_ sg13g2_inv_1 + PLACED ( 250000 1020000 ) N ;
    - u_lane0.pin_valid$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 260000 1020000 ) N ;
    - spare_lane0_0 sg13g2_sdfrbp_1 + PLACED ( 60000 1040000 ) N ;
    - spare_lane0_1 sg13g2_sdfrbp_1 + PLACED ( 65000 1040000 ) N ;
    - spare_lane0_2 sg13g2_sdfrbp_1 + PLACED ( 70000 1040000 ) N ;
    - spare_lane0_3 sg13g2_sdfrbp_1 + PLACED ( 75000 1040000 ) N ;
    - spare_lane0_4 sg13g2_sdfrbp_1 + PLACED ( 80000 1040000 ) N ;
    - spare_lane0_5 sg13g2_sdfrbp_1 + PLACED ( 85000 1040000 ) N ;
    - spare_lane0_6 sg13g2_sdfrbp_1 + PLACED ( 90000 1040000 ) N ;
    - spare_lane0_7 sg13g2_inv_1 + PLACED ( 95000 1040000 ) N ;
    - spare_lane0_8 sg13g2_nor2b_1 + PLACED ( 100000 1040000 ) N ;
    - spare_lane0_9 sg13g2_a21oi_1 + PLACED ( 105000 1040000 ) N ;
    - spare_lane0_low0 sg13g2_tielo + PLACED ( 40000 1040000 ) N ;
    - u_lane1.slip_pending$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 200000 800000 ) N ;
    - u_lane1.slip_request$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 210000 800000 ) N ;
    - u_lane1.u_slip_ack_sync.stage1$_DFF_PP1_ sg13g2_sdfrbpq_1 + PLACED ( 220000 800000 ) N ;
    - u_lane1.u_slip_ack_sync.stage2$_DFF_PP1_ sg13g2_sdfrbpq_1 + PLACED ( 230000 800000 ) N ;
    - u_lane1.u_slip_sync.stage1$_DFF_PP1_ sg13g2_sdfrbpq_1 + PLACED ( 240000 800000 ) N ;
    - u_lane1.u_slip_sync.stage2$_DFF_PP1_ sg13g2_sdfrbpq_1 + PLACED ( 250000 800000 ) N ;
    - u_lane1.slip$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 270000 800000 ) N ;
    - u_lane1._0001_ sg13g2_a21oi_1 + PLACED ( 210000 820000 ) N ;
    - u_lane1._0002_ sg13g2_a21oi_1 + PLACED ( 220000 820000 ) N ;
    - u_lane1._0003_ sg13g2_nor2b_1 + PLACED ( 230000 820000 ) N ;
    - u_lane1._0004_ sg13g2_inv_1 + PLACED ( 240000 820000 ) N ;
    - u_lane1._0005_ sg13g2_inv_1 + PLACED ( 250000 820000 ) N ;
    - u_lane1.pin_valid$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 260000 820000 ) N ;
    - spare_lane1_0 sg13g2_sdfrbp_1 + PLACED ( 60000 840000 ) N ;
    - spare_lane1_1 sg13g2_sdfrbp_1 + PLACED ( 65000 840000 ) N ;
    - spare_lane1_2 sg13g2_sdfrbp_1 + PLACED ( 70000 840000 ) N ;
    - spare_lane1_3 sg13g2_sdfrbp_1 + PLACED ( 75000 840000 ) N ;
    - spare_lane1_4 sg13g2_sdfrbp_1 + PLACED ( 80000 840000 ) N ;
    - spare_lane1_5 sg13g2_sdfrbp_1 + PLACED ( 85000 840000 ) N ;
    - spare_lane1_6 sg13g2_sdfrbp_1 + PLACED ( 90000 840000 ) N ;
    - spare_lane1_7 sg13g2_inv_1 + PLACED ( 95000 840000 ) N ;
    - spare_lane1_8 sg13g2_nor2b_1 + PLACED ( 100000 840000 ) N ;
    - spare_lane1_9 sg13g2_a21oi_1 + PLACED ( 105000 840000 ) N ;
    - spare_lane1_10 sg13g2_a21oi_1 + PLACED ( 110000 840000 ) N ;
    - spare_lane1_low0 sg13g2_tielo + PLACED ( 40000 840000 ) N ;
    - u_lane2.slip_pending$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 200000 500000 ) N ;
    - u_lane2.slip_request$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 210000 500000 ) N ;
    - u_lane2.u_slip_ack_sync.stage1$_DFF_PP1_ sg13g2_sdfrbpq_1 + PLACED ( 220000 500000 ) N ;
    - u_lane2.u_slip_ack_sync.stage2$_DFF_PP1_ sg13g2_sdfrbpq_1 + PLACED ( 230000 500000 ) N ;
    - u_lane2.u_slip_sync.stage1$_DFF_PP1_ sg13g2_sdfrbpq_1 + PLACED ( 240000 500000 ) N ;
    - u_lane2.u_slip_sync.stage2$_DFF_PP1_ sg13g2_sdfrbpq_1 + PLACED ( 250000 500000 ) N ;
    - u_lane2.slip_ack$_DFF_PP1_ sg13g2_sdfrbpq_1 + PLACED ( 260000 500000 ) N ;
    - u_lane2.slip$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 270000 500000 ) N ;
    - u_lane2._0001_ sg13g2_a21oi_1 + PLACED ( 210000 520000 ) N ;
    - u_lane2._0002_ sg13g2_a21oi_1 + PLACED ( 220000 520000 ) N ;
    - u_lane2._0003_ sg13g2_nor2b_1 + PLACED ( 230000 520000 ) N ;
    - u_lane2._0004_ sg13g2_inv_1 + PLACED ( 240000 520000 ) N ;
    - u_lane2._0005_ sg13g2_inv_1 + PLACED ( 250000 520000 ) N ;
    - u_lane2.pin_valid$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 260000 520000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - clk_lane0 + NET clk_lane0 + DIRECTION INPUT + USE SIGNAL ;
    - clk_lane1 + NET clk_lane1 + DIRECTION INPUT + USE SIGNAL ;
    - clk_lane2 + NET clk_lane2 + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 42 ;
    - clk_lane0 ( PIN clk_lane0 ) ( u_lane0.slip_pending$_DFF_PP0_ CLK ) ( u_lane0.slip_request$_DFF_PP0_ CLK ) ( u_lane0.u_slip_ack_sync.stage1$_DFF_PP1_ CLK ) ( u_lane0.u_slip_ack_sync.stage2$_DFF_PP1_ CLK ) ( spare_lane0_0 CLK ) ( spare_lane0_1 CLK ) ( spare_lane0_2 CLK ) ( spare_lane0_3 CLK ) + USE SIGNAL ;
    - u_lane0.slip_pending_q ( u_lane0.slip_pending$_DFF_PP0_ Q ) ( u_lane0._0001_ B1 ) + USE SIGNAL ;
    - u_lane0.slip_request_q ( u_lane0.slip_request$_DFF_PP0_ Q ) ( u_lane0._0004_ A ) + USE SIGNAL ;
    - u_lane0.u_slip_ack_sync_stage1_q ( u_lane0.u_slip_ack_sync.stage1$_DFF_PP1_ Q ) + USE SIGNAL ;
    - u_lane0.u_slip_ack_sync_stage2_q ( u_lane0.u_slip_ack_sync.stage2$_DFF_PP1_ Q ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_lane0.u_slip_sync.stage1$_DFF_PP1_ CLK ) ( u_lane0.u_slip_sync.stage2$_DFF_PP1_ CLK ) ( u_lane0.slip_ack$_DFF_PP1_ CLK ) ( u_lane0.slip$_DFF_PP0_ CLK ) ( u_lane0.pin_valid$_DFF_PP0_ CLK ) ( spare_lane0_4 CLK ) ( spare_lane0_5 CLK ) ( spare_lane0_6 CLK ) ( u_lane1.u_slip_sync.stage1$_DFF_PP1_ CLK ) ( u_lane1.u_slip_sync.stage2$_DFF_PP1_ CLK ) ( u_lane1.slip$_DFF_PP0_ CLK ) ( u_lane1.pin_valid$_DFF_PP0_ CLK ) ( spare_lane1_4 CLK ) ( spare_lane1_5 CLK ) ( spare_lane1_6 CLK ) ( u_lane2.u_slip_sync.stage1$_DFF_PP1_ CLK ) ( u_lane2.u_slip_sync.stage2$_DFF_PP1_ CLK ) ( u_lane2.slip_ack$_DFF_PP1_ CLK ) ( u_lane2.slip$_DFF_PP0_ CLK ) ( u_lane2.pin_valid$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - u_lane0.u_slip_sync_stage1_q ( u_lane0.u_slip_sync.stage1$_DFF_PP1_ Q ) + USE SIGNAL ;
    - u_lane0.u_slip_sync_stage2_q ( u_lane0.u_slip_sync.stage2$_DFF_PP1_ Q ) ( u_lane0._0003_ A ) + USE SIGNAL ;
    - u_lane0.slip_ack_q ( u_lane0.slip_ack$_DFF_PP1_ Q ) + USE SIGNAL ;
    - u_lane0.slip_q ( u_lane0.slip$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_lane0._n1 ( u_lane0._0001_ Y ) ( u_lane0.slip_pending$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_lane0._n5 ( u_lane0._0001_ A1 ) ( u_lane0._0005_ Y ) ( u_lane0.pin_valid$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_lane0._n2 ( u_lane0._0002_ Y ) ( u_lane0.slip_request$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_lane0._n4 ( u_lane0._0002_ A1 ) ( u_lane0._0004_ Y ) ( u_lane0.u_slip_sync.stage1$_DFF_PP1_ D ) + USE SIGNAL ;
    - u_lane0._n3 ( u_lane0._0003_ Y ) ( u_lane0.slip$_DFF_PP0_ D ) + USE SIGNAL ;
    - clk_lane1 ( PIN clk_lane1 ) ( u_lane1.slip_pending$_DFF_PP0_ CLK ) ( u_lane1.slip_request$_DFF_PP0_ CLK ) ( u_lane1.u_slip_ack_sync.stage1$_DFF_PP1_ CLK ) ( u_lane1.u_slip_ack_sync.stage2$_DFF_PP1_ CLK ) ( spare_lane1_0 CLK ) ( spare_lane1_1 CLK ) ( spare_lane1_2 CLK ) ( spare_lane1_3 CLK ) + USE SIGNAL ;
    - u_lane1.slip_pending_q ( u_lane1.slip_pending$_DFF_PP0_ Q ) ( u_lane1._0001_ B1 ) + USE SIGNAL ;
    - u_lane1.slip_request_q ( u_lane1.slip_request$_DFF_PP0_ Q ) ( u_lane1._0004_ A ) + USE SIGNAL ;
    - u_lane1.u_slip_ack_sync_stage1_q ( u_lane1.u_slip_ack_sync.stage1$_DFF_PP1_ Q ) + USE SIGNAL ;
    - u_lane1.u_slip_ack_sync_stage2_q ( u_lane1.u_slip_ack_sync.stage2$_DFF_PP1_ Q ) + USE SIGNAL ;
    - u_lane1.u_slip_sync_stage1_q ( u_lane1.u_slip_sync.stage1$_DFF_PP1_ Q ) + USE SIGNAL ;
    - u_lane1.u_slip_sync_stage2_q ( u_lane1.u_slip_sync.stage2$_DFF_PP1_ Q ) ( u_lane1._0003_ A ) + USE SIGNAL ;
    - u_lane1.slip_q ( u_lane1.slip$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_lane1._n1 ( u_lane1._0001_ Y ) ( u_lane1.slip_pending$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_lane1._n5 ( u_lane1._0001_ A1 ) ( u_lane1._0005_ Y ) ( u_lane1.pin_valid$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_lane1._n2 ( u_lane1._0002_ Y ) ( u_lane1.slip_request$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_lane1._n4 ( u_lane1._0002_ A1 ) ( u_lane1._0004_ Y ) ( u_lane1.u_slip_sync.stage1$_DFF_PP1_ D ) + USE SIGNAL ;
    - u_lane1._n3 ( u_lane1._0003_ Y ) ( u_lane1.slip$_DFF_PP0_ D ) + USE SIGNAL ;
    - clk_lane2 ( PIN clk_lane2 ) ( u_lane2.slip_pending$_DFF_PP0_ CLK ) ( u_lane2.slip_request$_DFF_PP0_ CLK ) ( u_lane2.u_slip_ack_sync.stage1$_DFF_PP1_ CLK ) ( u_lane2.u_slip_ack_sync.stage2$_DFF_PP1_ CLK ) + USE SIGNAL ;
    - u_lane2.slip_pending_q ( u_lane2.slip_pending$_DFF_PP0_ Q ) ( u_lane2._0001_ B1 ) + USE SIGNAL ;
    - u_lane2.slip_request_q ( u_lane2.slip_request$_DFF_PP0_ Q ) ( u_lane2._0004_ A ) + USE SIGNAL ;
    - u_lane2.u_slip_ack_sync_stage1_q ( u_lane2.u_slip_ack_sync.stage1$_DFF_PP1_ Q ) + USE SIGNAL ;
    - u_lane2.u_slip_ack_sync_stage2_q ( u_lane2.u_slip_ack_sync.stage2$_DFF_PP1_ Q ) + USE SIGNAL ;
    - u_lane2.u_slip_sync_stage1_q ( u_lane2.u_slip_sync.stage1$_DFF_PP1_ Q ) + USE SIGNAL ;
    - u_lane2.u_slip_sync_stage2_q ( u_lane2.u_slip_sync.stage2$_DFF_PP1_ Q ) ( u_lane2._0003_ A ) + USE SIGNAL ;
    - u_lane2.slip_ack_q ( u_lane2.slip_ack$_DFF_PP1_ Q ) + USE SIGNAL ;
    - u_lane2.slip_q ( u_lane2.slip$_DFF_PP0_ Q ) + USE SIGNAL ;
    - u_lane2._n1 ( u_lane2._0001_ Y ) ( u_lane2.slip_pending$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_lane2._n5 ( u_lane2._0001_ A1 ) ( u_lane2._0005_ Y ) ( u_lane2.pin_valid$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_lane2._n2 ( u_lane2._0002_ Y ) ( u_lane2.slip_request$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_lane2._n4 ( u_lane2._0002_ A1 ) ( u_lane2._0004_ Y ) ( u_lane2.u_slip_sync.stage1$_DFF_PP1_ D ) + USE SIGNAL ;
    - u_lane2._n3 ( u_lane2._0003_ Y ) ( u_lane2.slip$_DFF_PP0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
