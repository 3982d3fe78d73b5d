// Written by make input-path-cases from txe_probe.v with PLANT_LONG_PATH and txe_probe.lpf. Do not edit.
(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO usb_data\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO usb_data\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO word_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO word_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO word_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO word_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO word_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO word_TRELLIS_FF_Q_5/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO word_TRELLIS_FF_Q_6/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO word_TRELLIS_FF_Q_7/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO word_bytes_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO word_bytes_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO word_bytes_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO stream_valid\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO write_n_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO usb_wr_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT word_next_LUT4_Z_1/F word_TRELLIS_FF_Q_7/DI (104:113:122) (104:113:122))
        (INTERCONNECT link\[8\].cell/F link\[9\].cell/A (526:603:680) (526:603:680))
        (INTERCONNECT word_next_LUT4_Z_7/F word_TRELLIS_FF_Q_6/DI (104:113:122) (104:113:122))
        (INTERCONNECT link\[7\].cell/F link\[8\].cell/A (162:266:371) (162:266:371))
        (INTERCONNECT word_next_LUT4_Z_6/F word_TRELLIS_FF_Q_5/DI (104:113:122) (104:113:122))
        (INTERCONNECT word_next_LUT4_Z_3_C_LUT4_Z/F word_next_LUT4_Z_3/C (308:429:551) (308:429:551))
        (INTERCONNECT word_TRELLIS_FF_Q_7/Q link\[7\].cell/B (307:361:416) (307:361:416))
        (INTERCONNECT word_TRELLIS_FF_Q_7/Q word_next_LUT4_Z_6/B (318:367:416) (318:367:416))
        (INTERCONNECT link\[6\].cell/F link\[7\].cell/A (27:31:36) (27:31:36))
        (INTERCONNECT word_next_LUT4_Z_3_C_LUT4_Z_1/F word_next_LUT4_Z_3/B (27:31:36) (27:31:36))
        (INTERCONNECT word_next_LUT4_Z_5/F word_TRELLIS_FF_Q_3/DI (104:113:122) (104:113:122))
        (INTERCONNECT word_TRELLIS_FF_Q_6/Q link\[6\].cell/B (507:658:809) (507:658:809))
        (INTERCONNECT word_TRELLIS_FF_Q_6/Q word_next_LUT4_Z_1/B (746:858:970) (746:858:970))
        (INTERCONNECT word_TRELLIS_FF_Q_6/Q word_next_LUT4_Z_4/B (326:379:433) (326:379:433))
        (INTERCONNECT link\[5\].cell/F link\[6\].cell/A (275:321:367) (275:321:367))
        (INTERCONNECT usb_wr_n\$tr_io\$IOL/IOLDO usb_wr_n\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT word_next_LUT4_Z/F word_TRELLIS_FF_Q_2/DI (104:113:122) (104:113:122))
        (INTERCONNECT word_TRELLIS_FF_Q_4/Q link\[5\].cell/B (766:874:983) (766:874:983))
        (INTERCONNECT word_TRELLIS_FF_Q_4/Q word_next_LUT4_Z_3_C_LUT4_Z_1/A (663:830:998) (663:830:998))
        (INTERCONNECT word_TRELLIS_FF_Q_4/Q word_next_LUT4_Z_7/B (390:545:700) (390:545:700))
        (INTERCONNECT word_TRELLIS_FF_Q_4/Q word_next_LUT4_Z_C_LUT4_Z/B (585:708:831) (585:708:831))
        (INTERCONNECT link\[4\].cell/F link\[5\].cell/A (312:439:566) (312:439:566))
        (INTERCONNECT write_n_next_LUT4_Z/F usb_wr_n\$tr_io\$IOL/TXDATA0 (629:731:833) (629:731:833))
        (INTERCONNECT write_n_next_LUT4_Z/F write_n_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT word_TRELLIS_FF_Q_3/Q link\[4\].cell/B (526:672:818) (526:672:818))
        (INTERCONNECT word_TRELLIS_FF_Q_3/Q word_next_LUT4_Z_2_C_LUT4_Z/B (629:739:850) (629:739:850))
        (INTERCONNECT word_TRELLIS_FF_Q_3/Q word_next_LUT4_Z_3/A (736:842:949) (736:842:949))
        (INTERCONNECT word_TRELLIS_FF_Q_3/Q word_next_LUT4_Z_5_C_LUT4_Z/B (629:739:850) (629:739:850))
        (INTERCONNECT link\[3\].cell/F link\[4\].cell/A (308:362:417) (308:362:417))
        (INTERCONNECT word_next_LUT4_Z_4/F word_TRELLIS_FF_Q_1/DI (104:113:122) (104:113:122))
        (INTERCONNECT link\[2\].cell/F link\[3\].cell/A (556:654:753) (556:654:753))
        (INTERCONNECT word_TRELLIS_FF_Q_1_CE_LUT4_Z/F word_TRELLIS_FF_Q_1/CE (292:332:373) (292:332:373))
        (INTERCONNECT word_TRELLIS_FF_Q_1_CE_LUT4_Z/F word_TRELLIS_FF_Q_5/CE (292:332:373) (292:332:373))
        (INTERCONNECT word_TRELLIS_FF_Q_1_CE_LUT4_Z/F word_TRELLIS_FF_Q_6/CE (324:362:400) (324:362:400))
        (INTERCONNECT word_TRELLIS_FF_Q_1_CE_LUT4_Z/F word_TRELLIS_FF_Q_7/CE (333:371:409) (333:371:409))
        (INTERCONNECT word_TRELLIS_FF_Q_1/Q link\[2\].cell/B (312:436:560) (312:436:560))
        (INTERCONNECT word_TRELLIS_FF_Q_1/Q word_next_LUT4_Z_6/C (579:670:761) (579:670:761))
        (INTERCONNECT word_TRELLIS_FF_Q_1/Q word_next_LUT4_Z_7/C (591:677:763) (591:677:763))
        (INTERCONNECT link\[1\].cell/F link\[2\].cell/A (130:158:187) (130:158:187))
        (INTERCONNECT word_next_LUT4_Z_2/F word_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT usb_txe_n\$tr_io/O usb_txe_n\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT word_TRELLIS_FF_Q_2/Q link\[1\].cell/B (331:392:454) (331:392:454))
        (INTERCONNECT word_TRELLIS_FF_Q_2/Q link\[9\].cell/B (600:691:783) (600:691:783))
        (INTERCONNECT word_TRELLIS_FF_Q_2/Q word_next_LUT4_Z_3_C_LUT4_Z_1/B (600:691:783) (600:691:783))
        (INTERCONNECT word_TRELLIS_FF_Q_2/Q word_next_LUT4_Z_4/C (593:678:764) (593:678:764))
        (INTERCONNECT word_TRELLIS_FF_Q_2/Q word_next_LUT4_Z_C_LUT4_Z/C (530:680:830) (530:680:830))
        (INTERCONNECT link\[0\].cell/F link\[1\].cell/A (27:31:36) (27:31:36))
        (INTERCONNECT \$PACKER_GND/F usb_txe_n\$tr_io\$IOL/DIRECTION (919:1075:1231) (919:1075:1231))
        (INTERCONNECT \$PACKER_GND/F usb_txe_n\$tr_io\$IOL/MOVE (886:1028:1171) (886:1028:1171))
        (INTERCONNECT \$PACKER_GND/F usb_txe_n\$tr_io\$IOL/LOADN (1029:1186:1343) (1029:1186:1343))
        (INTERCONNECT \$PACKER_GND/F usb_wr_n\$tr_io\$IOL/LSR (710:772:835) (710:772:835))
        (INTERCONNECT \$PACKER_GND/F stream_valid\$tr_io\$IOL/LSR (714:778:843) (714:778:843))
        (INTERCONNECT \$PACKER_GND/F usb_data\[1\]\$tr_io\$IOL/LSR (934:1015:1097) (934:1015:1097))
        (INTERCONNECT \$PACKER_GND/F usb_data\[0\]\$tr_io\$IOL/LSR (934:1015:1097) (934:1015:1097))
        (INTERCONNECT write_n_next_LUT4_Z_D_LUT4_Z/F write_n_next_LUT4_Z/D (403:468:533) (403:468:533))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INDD link\[0\].cell/A (1145:1331:1517) (1145:1331:1517))
        (INTERCONNECT word_next_LUT4_Z_3/F data_pin\[1\].out_cell_DI_LUT4_Z/D (467:607:748) (467:607:748))
        (INTERCONNECT word_next_LUT4_Z_3/F word_TRELLIS_FF_Q_4/DI (104:113:122) (104:113:122))
        (INTERCONNECT word_next_LUT4_Z_C_LUT4_Z/F data_pin\[1\].out_cell_DI_LUT4_Z/B (497:574:651) (497:574:651))
        (INTERCONNECT word_next_LUT4_Z_C_LUT4_Z/F word_next_LUT4_Z/C (497:574:651) (497:574:651))
        (INTERCONNECT word_TRELLIS_FF_Q/Q data_pin\[1\].out_cell_DI_LUT4_Z/A (557:644:731) (557:644:731))
        (INTERCONNECT word_TRELLIS_FF_Q/Q link\[0\].cell/B (468:538:608) (468:538:608))
        (INTERCONNECT word_TRELLIS_FF_Q/Q link\[8\].cell/B (508:579:650) (508:579:650))
        (INTERCONNECT word_TRELLIS_FF_Q/Q word_next_LUT4_Z/B (557:644:731) (557:644:731))
        (INTERCONNECT word_TRELLIS_FF_Q/Q word_next_LUT4_Z_2_C_LUT4_Z/C (313:372:432) (313:372:432))
        (INTERCONNECT word_TRELLIS_FF_Q/Q word_next_LUT4_Z_5_C_LUT4_Z/C (313:372:432) (313:372:432))
        (INTERCONNECT usb_data\[1\]\$tr_io\$IOL/IOLDO usb_data\[1\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT stream_cell_Q_LUT4_Z/F stream_cell_Q_LUT4_D/D (313:358:404) (313:358:404))
        (INTERCONNECT stream_cell_Q_LUT4_Z/F word_next_LUT4_Z_3/D (132:162:193) (132:162:193))
        (INTERCONNECT data_pin\[1\].out_cell_DI_LUT4_Z/F usb_data\[1\]\$tr_io\$IOL/TXDATA0 (515:622:730) (515:622:730))
        (INTERCONNECT stream_valid\$tr_io\$IOL/INFF stream_cell_Q_LUT4_D/A (716:878:1041) (716:878:1041))
        (INTERCONNECT stream_valid\$tr_io\$IOL/INFF word_next_LUT4_Z_3_C_LUT4_Z/B (860:963:1066) (860:963:1066))
        (INTERCONNECT word_next_LUT4_Z_2_C_LUT4_Z/F data_pin\[0\].out_cell_DI_LUT4_Z/C (314:441:569) (314:441:569))
        (INTERCONNECT word_next_LUT4_Z_2_C_LUT4_Z/F word_next_LUT4_Z_2/C (273:322:372) (273:322:372))
        (INTERCONNECT word_next_LUT4_Z_5_C_LUT4_Z/F data_pin\[0\].out_cell_DI_LUT4_Z/B (270:317:364) (270:317:364))
        (INTERCONNECT word_next_LUT4_Z_5_C_LUT4_Z/F word_next_LUT4_Z_5/C (27:31:36) (27:31:36))
        (INTERCONNECT word_TRELLIS_FF_Q_5/Q data_pin\[0\].out_cell_DI_LUT4_Z/A (780:894:1008) (780:894:1008))
        (INTERCONNECT word_TRELLIS_FF_Q_5/Q link\[3\].cell/B (316:364:412) (316:364:412))
        (INTERCONNECT word_TRELLIS_FF_Q_5/Q word_next_LUT4_Z_1/C (358:496:635) (358:496:635))
        (INTERCONNECT word_TRELLIS_FF_Q_5/Q word_next_LUT4_Z_5/B (496:573:650) (496:573:650))
        (INTERCONNECT usb_data\[0\]\$tr_io\$IOL/IOLDO usb_data\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT \$PACKER_VCC/F usb_wr_n\$tr_io\$IOL/CE (507:558:610) (507:558:610))
        (INTERCONNECT \$PACKER_VCC/F stream_valid\$tr_io\$IOL/CE (342:363:384) (342:363:384))
        (INTERCONNECT \$PACKER_VCC/F usb_data\[1\]\$tr_io\$IOL/CE (503:552:602) (503:552:602))
        (INTERCONNECT \$PACKER_VCC/F usb_data\[0\]\$tr_io\$IOL/CE (577:638:699) (577:638:699))
        (INTERCONNECT data_pin\[0\].out_cell_DI_LUT4_Z/F usb_data\[0\]\$tr_io\$IOL/TXDATA0 (558:702:847) (558:702:847))
        (INTERCONNECT usb_clk\$tr_io/O \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT stream_valid\$tr_io/O stream_valid\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT bytes_next_LUT4_Z_2/F word_bytes_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT write_n_LUT4_D/F bytes_next_LUT4_Z_2/C (499:572:645) (499:572:645))
        (INTERCONNECT write_n_LUT4_D/F stream_cell_Q_LUT4_D_Z_LUT4_Z/D (497:571:645) (497:571:645))
        (INTERCONNECT write_n_LUT4_D/F word_TRELLIS_FF_Q_1_CE_LUT4_Z/C (495:566:637) (495:566:637))
        (INTERCONNECT write_n_LUT4_D/F word_next_LUT4_Z_2_C_LUT4_Z/D (355:483:612) (355:483:612))
        (INTERCONNECT write_n_LUT4_D/F word_next_LUT4_Z_5_C_LUT4_Z/D (355:483:612) (355:483:612))
        (INTERCONNECT write_n_LUT4_D/F word_next_LUT4_Z_C_LUT4_Z/D (313:360:408) (313:360:408))
        (INTERCONNECT write_n_LUT4_D/F write_n_next_LUT4_Z_D_LUT4_Z/D (277:327:378) (277:327:378))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q/Q bytes_next_LUT4_Z_2/A (549:633:717) (549:633:717))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q/Q stream_cell_Q_LUT4_D/C (800:924:1048) (800:924:1048))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q/Q stream_cell_Q_LUT4_D_Z_LUT4_Z/B (358:496:635) (358:496:635))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q/Q word_next_LUT4_Z_3_C_LUT4_Z/D (537:683:830) (537:683:830))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q/Q write_n_next_LUT4_Z_D_LUT4_Z/B (527:679:831) (527:679:831))
        (INTERCONNECT bytes_next_LUT4_Z_1/F word_bytes_TRELLIS_FF_Q_1/DI (104:113:122) (104:113:122))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_1/Q bytes_next_LUT4_Z_1/C (523:622:721) (523:622:721))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_1/Q bytes_next_LUT4_Z_2/B (923:1071:1219) (923:1071:1219))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_1/Q stream_cell_Q_LUT4_D_Z_LUT4_Z/C (749:883:1018) (749:883:1018))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_1/Q stream_cell_Q_LUT4_Z/D (496:642:788) (496:642:788))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_1/Q write_n_next_LUT4_Z_D_LUT4_Z/C (588:685:783) (588:685:783))
        (INTERCONNECT write_n_TRELLIS_FF_Q/Q bytes_next_LUT4_Z_1/B (518:665:813) (518:665:813))
        (INTERCONNECT write_n_TRELLIS_FF_Q/Q stream_cell_Q_LUT4_Z/C (581:673:766) (581:673:766))
        (INTERCONNECT write_n_TRELLIS_FF_Q/Q word_next_LUT4_Z_3_C_LUT4_Z_1/D (577:697:818) (577:697:818))
        (INTERCONNECT write_n_TRELLIS_FF_Q/Q write_n_LUT4_D/D (577:697:818) (577:697:818))
        (INTERCONNECT link\[9\].cell/F bytes_next_LUT4_Z_1/A (580:662:745) (580:662:745))
        (INTERCONNECT link\[9\].cell/F stream_cell_Q_LUT4_Z/B (296:353:411) (296:353:411))
        (INTERCONNECT link\[9\].cell/F word_next_LUT4_Z_3_C_LUT4_Z_1/C (294:345:396) (294:345:396))
        (INTERCONNECT link\[9\].cell/F write_n_LUT4_D/C (311:365:420) (311:365:420))
        (INTERCONNECT bytes_next_LUT4_Z/F word_bytes_TRELLIS_FF_Q_2/DI (104:113:122) (104:113:122))
        (INTERCONNECT stream_cell_Q_LUT4_D/F bytes_next_LUT4_Z/D (645:740:836) (645:740:836))
        (INTERCONNECT stream_cell_Q_LUT4_D/F bytes_next_LUT4_Z_1/D (447:513:580) (447:513:580))
        (INTERCONNECT stream_cell_Q_LUT4_D/F bytes_next_LUT4_Z_2/D (590:739:889) (590:739:889))
        (INTERCONNECT stream_cell_Q_LUT4_D/F data_pin\[0\].out_cell_DI_LUT4_Z/D (416:517:619) (416:517:619))
        (INTERCONNECT stream_cell_Q_LUT4_D/F data_pin\[1\].out_cell_DI_LUT4_Z/C (416:517:619) (416:517:619))
        (INTERCONNECT stream_cell_Q_LUT4_D/F word_TRELLIS_FF_Q_1_CE_LUT4_Z/D (410:577:744) (410:577:744))
        (INTERCONNECT stream_cell_Q_LUT4_D/F word_next_LUT4_Z/D (416:517:619) (416:517:619))
        (INTERCONNECT stream_cell_Q_LUT4_D/F word_next_LUT4_Z_1/D (505:580:655) (505:580:655))
        (INTERCONNECT stream_cell_Q_LUT4_D/F word_next_LUT4_Z_2/D (416:517:619) (416:517:619))
        (INTERCONNECT stream_cell_Q_LUT4_D/F word_next_LUT4_Z_4/D (410:577:744) (410:577:744))
        (INTERCONNECT stream_cell_Q_LUT4_D/F word_next_LUT4_Z_5/D (367:505:644) (367:505:644))
        (INTERCONNECT stream_cell_Q_LUT4_D/F word_next_LUT4_Z_6/D (410:577:744) (410:577:744))
        (INTERCONNECT stream_cell_Q_LUT4_D/F word_next_LUT4_Z_7/D (460:531:603) (460:531:603))
        (INTERCONNECT stream_cell_Q_LUT4_D/F write_n_next_LUT4_Z/C (456:526:596) (456:526:596))
        (INTERCONNECT stream_cell_Q_LUT4_D_Z_LUT4_Z/F bytes_next_LUT4_Z/C (403:468:533) (403:468:533))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_2/Q bytes_next_LUT4_Z/B (311:434:558) (311:434:558))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_2/Q stream_cell_Q_LUT4_D/B (780:898:1016) (780:898:1016))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_2/Q word_next_LUT4_Z_3_C_LUT4_Z/C (781:898:1016) (781:898:1016))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_2/Q write_n_next_LUT4_Z/B (567:680:793) (567:680:793))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$usb_clk\$TRELLIS_IO_IN)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_VCC)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_GND)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE stream_valid\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_next_LUT4_Z_4)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_TRELLIS_FF_Q_1_CE_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_next_LUT4_Z_3_C_LUT4_Z_1)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE word_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (129:130:132))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (129:130:132))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE usb_txe_n\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INDD (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DIRECTION) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge DIRECTION) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge MOVE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge MOVE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LOADN) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LOADN) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE word_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE usb_txe_n\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_next_LUT4_Z_3_C_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE stream_cell_Q_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_next_LUT4_Z_3)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE stream_cell_Q_LUT4_D_Z_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE stream_cell_Q_LUT4_D)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE write_n_LUT4_D)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_next_LUT4_Z_2_C_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE usb_data\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE usb_wr_n\$tr_io)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE usb_wr_n\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE link\[9\].cell)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_next_LUT4_Z_2)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE usb_data\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE link\[8\].cell)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_next_LUT4_Z_1)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE write_n_next_LUT4_Z_D_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE link\[7\].cell)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_next_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_next_LUT4_Z_C_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE link\[6\].cell)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE word_bytes_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE usb_data\[0\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE link\[5\].cell)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE word_bytes_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_next_LUT4_Z_7)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE link\[4\].cell)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE word_bytes_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE write_n_next_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE link\[3\].cell)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE word_TRELLIS_FF_Q_7)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (129:130:132))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (129:130:132))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_next_LUT4_Z_6)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE link\[2\].cell)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE word_TRELLIS_FF_Q_6)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (129:130:132))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (129:130:132))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE usb_data\[1\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE link\[1\].cell)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE word_TRELLIS_FF_Q_5)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (129:130:132))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (129:130:132))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_next_LUT4_Z_5_C_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE link\[0\].cell)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE data_pin\[1\].out_cell_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE word_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE write_n_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE usb_clk\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE data_pin\[0\].out_cell_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE word_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_next_LUT4_Z_5)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE stream_valid\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE bytes_next_LUT4_Z_2)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE bytes_next_LUT4_Z_1)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE word_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE bytes_next_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
)
