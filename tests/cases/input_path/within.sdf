// Written by make input-path-cases from txe_probe.v and txe_probe.lpf. Do not edit.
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
        (INTERCONNECT word_next_LUT4_Z_5/F word_TRELLIS_FF_Q_5/DI (104:113:122) (104:113:122))
        (INTERCONNECT word_TRELLIS_FF_Q_4/Q word_next_LUT4_Z_1_C_LUT4_Z_1/A (551:634:718) (551:634:718))
        (INTERCONNECT word_TRELLIS_FF_Q_4/Q word_next_LUT4_Z_4_C_LUT4_Z/B (360:489:619) (360:489:619))
        (INTERCONNECT word_TRELLIS_FF_Q_4/Q word_next_LUT4_Z_7/B (688:857:1027) (688:857:1027))
        (INTERCONNECT usb_wr_n\$tr_io\$IOL/IOLDO usb_wr_n\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT word_next_LUT4_Z_2/F word_TRELLIS_FF_Q_3/DI (104:113:122) (104:113:122))
        (INTERCONNECT word_TRELLIS_FF_Q_2/Q word_next_LUT4_Z_1_C_LUT4_Z_1/B (371:500:630) (371:500:630))
        (INTERCONNECT word_TRELLIS_FF_Q_2/Q word_next_LUT4_Z_3/C (519:664:810) (519:664:810))
        (INTERCONNECT word_TRELLIS_FF_Q_2/Q word_next_LUT4_Z_4_C_LUT4_Z/C (310:367:424) (310:367:424))
        (INTERCONNECT word_next_LUT4_Z_4/F word_TRELLIS_FF_Q_2/DI (104:113:122) (104:113:122))
        (INTERCONNECT write_n_next_LUT4_Z/F usb_wr_n\$tr_io\$IOL/TXDATA0 (517:625:733) (517:625:733))
        (INTERCONNECT write_n_next_LUT4_Z/F write_n_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT word_next_LUT4_Z_1_C_LUT4_Z/F word_next_LUT4_Z_1/C (344:464:585) (344:464:585))
        (INTERCONNECT word_TRELLIS_FF_Q_1/Q word_next_LUT4_Z_5/C (340:472:604) (340:472:604))
        (INTERCONNECT word_TRELLIS_FF_Q_1/Q word_next_LUT4_Z_7/C (549:633:717) (549:633:717))
        (INTERCONNECT word_next_LUT4_Z_1_C_LUT4_Z_1/F word_next_LUT4_Z_1/B (27:31:36) (27:31:36))
        (INTERCONNECT word_next_LUT4_Z_3/F word_TRELLIS_FF_Q_1/DI (104:113:122) (104:113:122))
        (INTERCONNECT word_TRELLIS_FF_Q_1_CE_LUT4_Z/F word_TRELLIS_FF_Q_1/CE (287:323:360) (287:323:360))
        (INTERCONNECT word_TRELLIS_FF_Q_1_CE_LUT4_Z/F word_TRELLIS_FF_Q_5/CE (463:517:572) (463:517:572))
        (INTERCONNECT word_TRELLIS_FF_Q_1_CE_LUT4_Z/F word_TRELLIS_FF_Q_6/CE (287:323:360) (287:323:360))
        (INTERCONNECT word_TRELLIS_FF_Q_1_CE_LUT4_Z/F word_TRELLIS_FF_Q_7/CE (463:517:572) (463:517:572))
        (INTERCONNECT word_next_LUT4_Z_6/F word_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT usb_txe_n\$tr_io/O usb_txe_n\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT word_TRELLIS_FF_Q_3/Q stream_cell_Q_LUT4_D_Z_LUT4_Z/B (318:444:570) (318:444:570))
        (INTERCONNECT word_TRELLIS_FF_Q_3/Q word_next_LUT4_Z_1/A (502:572:642) (502:572:642))
        (INTERCONNECT word_TRELLIS_FF_Q_3/Q word_next_LUT4_Z_2_C_LUT4_Z/B (533:636:739) (533:636:739))
        (INTERCONNECT \$PACKER_GND/F usb_txe_n\$tr_io\$IOL/DIRECTION (1381:1575:1770) (1381:1575:1770))
        (INTERCONNECT \$PACKER_GND/F usb_txe_n\$tr_io\$IOL/MOVE (1389:1579:1769) (1389:1579:1769))
        (INTERCONNECT \$PACKER_GND/F usb_txe_n\$tr_io\$IOL/LOADN (1218:1375:1532) (1218:1375:1532))
        (INTERCONNECT \$PACKER_GND/F usb_wr_n\$tr_io\$IOL/LSR (501:550:599) (501:550:599))
        (INTERCONNECT \$PACKER_GND/F stream_valid\$tr_io\$IOL/LSR (505:556:607) (505:556:607))
        (INTERCONNECT \$PACKER_GND/F usb_data\[1\]\$tr_io\$IOL/LSR (689:760:832) (689:760:832))
        (INTERCONNECT \$PACKER_GND/F usb_data\[0\]\$tr_io\$IOL/LSR (877:971:1065) (877:971:1065))
        (INTERCONNECT stream_cell_Q_LUT4_Z/F stream_cell_Q_LUT4_D/D (381:465:549) (381:465:549))
        (INTERCONNECT stream_cell_Q_LUT4_Z/F word_next_LUT4_Z_1/D (583:675:768) (583:675:768))
        (INTERCONNECT stream_valid\$tr_io\$IOL/INFF stream_cell_Q_LUT4_D/A (581:647:713) (581:647:713))
        (INTERCONNECT stream_valid\$tr_io\$IOL/INFF word_next_LUT4_Z_1_C_LUT4_Z/B (581:647:713) (581:647:713))
        (INTERCONNECT write_n_next_LUT4_Z_D_LUT4_Z/F write_n_next_LUT4_Z/D (162:266:371) (162:266:371))
        (INTERCONNECT stream_valid\$tr_io/O stream_valid\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT word_TRELLIS_FF_Q_7/Q word_next_LUT4_Z_5/B (523:622:721) (523:622:721))
        (INTERCONNECT word_next_LUT4_Z_1/F data_pin\[1\].out_cell_DI_LUT4_Z/D (132:162:193) (132:162:193))
        (INTERCONNECT word_next_LUT4_Z_1/F word_TRELLIS_FF_Q_4/DI (104:113:122) (104:113:122))
        (INTERCONNECT word_next_LUT4_Z_4_C_LUT4_Z/F data_pin\[1\].out_cell_DI_LUT4_Z/B (580:671:762) (580:671:762))
        (INTERCONNECT word_next_LUT4_Z_4_C_LUT4_Z/F word_next_LUT4_Z_4/C (381:465:549) (381:465:549))
        (INTERCONNECT word_TRELLIS_FF_Q/Q data_pin\[1\].out_cell_DI_LUT4_Z/A (710:832:954) (710:832:954))
        (INTERCONNECT word_TRELLIS_FF_Q/Q stream_cell_Q_LUT4_D_Z_LUT4_Z/C (565:679:794) (565:679:794))
        (INTERCONNECT word_TRELLIS_FF_Q/Q word_next_LUT4_Z_2_C_LUT4_Z/C (358:496:635) (358:496:635))
        (INTERCONNECT word_TRELLIS_FF_Q/Q word_next_LUT4_Z_4/B (530:680:830) (530:680:830))
        (INTERCONNECT usb_data\[1\]\$tr_io\$IOL/IOLDO usb_data\[1\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT \$PACKER_VCC/F usb_wr_n\$tr_io\$IOL/CE (133:139:145) (133:139:145))
        (INTERCONNECT \$PACKER_VCC/F stream_valid\$tr_io\$IOL/CE (338:358:378) (338:358:378))
        (INTERCONNECT \$PACKER_VCC/F usb_data\[1\]\$tr_io\$IOL/CE (471:518:565) (471:518:565))
        (INTERCONNECT \$PACKER_VCC/F usb_data\[0\]\$tr_io\$IOL/CE (659:728:798) (659:728:798))
        (INTERCONNECT data_pin\[1\].out_cell_DI_LUT4_Z/F usb_data\[1\]\$tr_io\$IOL/TXDATA0 (558:702:847) (558:702:847))
        (INTERCONNECT word_next_LUT4_Z/F word_TRELLIS_FF_Q_7/DI (104:113:122) (104:113:122))
        (INTERCONNECT stream_cell_Q_LUT4_D_Z_LUT4_Z/F data_pin\[0\].out_cell_DI_LUT4_Z/C (381:465:549) (381:465:549))
        (INTERCONNECT stream_cell_Q_LUT4_D_Z_LUT4_Z/F word_next_LUT4_Z_6/C (273:322:372) (273:322:372))
        (INTERCONNECT word_next_LUT4_Z_2_C_LUT4_Z/F data_pin\[0\].out_cell_DI_LUT4_Z/B (408:475:543) (408:475:543))
        (INTERCONNECT word_next_LUT4_Z_2_C_LUT4_Z/F word_next_LUT4_Z_2/C (322:379:437) (322:379:437))
        (INTERCONNECT word_TRELLIS_FF_Q_5/Q data_pin\[0\].out_cell_DI_LUT4_Z/A (371:500:630) (371:500:630))
        (INTERCONNECT word_TRELLIS_FF_Q_5/Q word_next_LUT4_Z/C (355:493:632) (355:493:632))
        (INTERCONNECT word_TRELLIS_FF_Q_5/Q word_next_LUT4_Z_2/B (599:698:798) (599:698:798))
        (INTERCONNECT usb_data\[0\]\$tr_io\$IOL/IOLDO usb_data\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT word_TRELLIS_FF_Q_6/Q word_next_LUT4_Z/B (588:685:783) (588:685:783))
        (INTERCONNECT word_TRELLIS_FF_Q_6/Q word_next_LUT4_Z_3/B (584:678:773) (584:678:773))
        (INTERCONNECT data_pin\[0\].out_cell_DI_LUT4_Z/F usb_data\[0\]\$tr_io\$IOL/TXDATA0 (486:588:691) (486:588:691))
        (INTERCONNECT usb_clk\$tr_io/O \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT word_next_LUT4_Z_7/F word_TRELLIS_FF_Q_6/DI (104:113:122) (104:113:122))
        (INTERCONNECT bytes_next_LUT4_Z_2/F word_bytes_TRELLIS_FF_Q_2/DI (104:113:122) (104:113:122))
        (INTERCONNECT bytes_next_LUT4_Z_2_C_LUT4_Z/F bytes_next_LUT4_Z_2/C (27:31:36) (27:31:36))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_2/Q bytes_next_LUT4_Z_2/B (137:169:201) (137:169:201))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_2/Q stream_cell_Q_LUT4_D/B (527:679:831) (527:679:831))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_2/Q word_next_LUT4_Z_1_C_LUT4_Z/C (767:880:993) (767:880:993))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_2/Q write_n_next_LUT4_Z/B (585:677:770) (585:677:770))
        (INTERCONNECT bytes_next_LUT4_Z_1/F word_bytes_TRELLIS_FF_Q_1/DI (104:113:122) (104:113:122))
        (INTERCONNECT write_n_TRELLIS_FF_Q/Q bytes_next_LUT4_Z_1/B (340:472:604) (340:472:604))
        (INTERCONNECT write_n_TRELLIS_FF_Q/Q stream_cell_Q_LUT4_Z/C (309:364:420) (309:364:420))
        (INTERCONNECT write_n_TRELLIS_FF_Q/Q word_next_LUT4_Z_1_C_LUT4_Z_1/D (316:364:412) (316:364:412))
        (INTERCONNECT write_n_TRELLIS_FF_Q/Q write_n_LUT4_D/D (316:364:412) (316:364:412))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INDD bytes_next_LUT4_Z_1/A (1422:1599:1776) (1422:1599:1776))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INDD stream_cell_Q_LUT4_Z/B (1281:1442:1603) (1281:1442:1603))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INDD word_next_LUT4_Z_1_C_LUT4_Z_1/C (1315:1468:1621) (1315:1468:1621))
        (INTERCONNECT usb_txe_n\$tr_io\$IOL/INDD write_n_LUT4_D/C (1109:1289:1469) (1109:1289:1469))
        (INTERCONNECT bytes_next_LUT4_Z/F word_bytes_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT stream_cell_Q_LUT4_D/F bytes_next_LUT4_Z/D (370:513:656) (370:513:656))
        (INTERCONNECT stream_cell_Q_LUT4_D/F bytes_next_LUT4_Z_1/D (329:389:450) (329:389:450))
        (INTERCONNECT stream_cell_Q_LUT4_D/F bytes_next_LUT4_Z_2/D (530:680:830) (530:680:830))
        (INTERCONNECT stream_cell_Q_LUT4_D/F data_pin\[0\].out_cell_DI_LUT4_Z/D (546:612:679) (546:612:679))
        (INTERCONNECT stream_cell_Q_LUT4_D/F data_pin\[1\].out_cell_DI_LUT4_Z/C (400:551:703) (400:551:703))
        (INTERCONNECT stream_cell_Q_LUT4_D/F word_TRELLIS_FF_Q_1_CE_LUT4_Z/D (596:746:897) (596:746:897))
        (INTERCONNECT stream_cell_Q_LUT4_D/F word_next_LUT4_Z/D (575:652:730) (575:652:730))
        (INTERCONNECT stream_cell_Q_LUT4_D/F word_next_LUT4_Z_2/D (534:679:825) (534:679:825))
        (INTERCONNECT stream_cell_Q_LUT4_D/F word_next_LUT4_Z_3/D (580:664:749) (580:664:749))
        (INTERCONNECT stream_cell_Q_LUT4_D/F word_next_LUT4_Z_4/D (502:577:652) (502:577:652))
        (INTERCONNECT stream_cell_Q_LUT4_D/F word_next_LUT4_Z_5/D (575:652:730) (575:652:730))
        (INTERCONNECT stream_cell_Q_LUT4_D/F word_next_LUT4_Z_6/D (527:676:825) (527:676:825))
        (INTERCONNECT stream_cell_Q_LUT4_D/F word_next_LUT4_Z_7/D (580:664:749) (580:664:749))
        (INTERCONNECT stream_cell_Q_LUT4_D/F write_n_next_LUT4_Z/C (281:332:384) (281:332:384))
        (INTERCONNECT write_n_LUT4_D/F bytes_next_LUT4_Z/C (770:881:992) (770:881:992))
        (INTERCONNECT write_n_LUT4_D/F bytes_next_LUT4_Z_2_C_LUT4_Z/D (744:866:988) (744:866:988))
        (INTERCONNECT write_n_LUT4_D/F stream_cell_Q_LUT4_D_Z_LUT4_Z/D (492:563:634) (492:563:634))
        (INTERCONNECT write_n_LUT4_D/F word_TRELLIS_FF_Q_1_CE_LUT4_Z/C (493:564:636) (493:564:636))
        (INTERCONNECT write_n_LUT4_D/F word_next_LUT4_Z_2_C_LUT4_Z/D (492:563:634) (492:563:634))
        (INTERCONNECT write_n_LUT4_D/F word_next_LUT4_Z_4_C_LUT4_Z/D (573:689:805) (573:689:805))
        (INTERCONNECT write_n_LUT4_D/F write_n_next_LUT4_Z_D_LUT4_Z/D (589:677:766) (589:677:766))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_1/Q bytes_next_LUT4_Z/B (322:371:421) (322:371:421))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_1/Q bytes_next_LUT4_Z_1/C (557:644:731) (557:644:731))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_1/Q bytes_next_LUT4_Z_2_C_LUT4_Z/C (552:706:861) (552:706:861))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_1/Q stream_cell_Q_LUT4_Z/D (318:444:570) (318:444:570))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q_1/Q write_n_next_LUT4_Z_D_LUT4_Z/C (327:382:437) (327:382:437))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q/Q bytes_next_LUT4_Z/A (523:622:721) (523:622:721))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q/Q bytes_next_LUT4_Z_2_C_LUT4_Z/B (318:367:416) (318:367:416))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q/Q stream_cell_Q_LUT4_D/C (599:698:798) (599:698:798))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q/Q word_next_LUT4_Z_1_C_LUT4_Z/D (371:500:630) (371:500:630))
        (INTERCONNECT word_bytes_TRELLIS_FF_Q/Q write_n_next_LUT4_Z_D_LUT4_Z/B (531:682:834) (531:682:834))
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
    (INSTANCE word_next_LUT4_Z_4_C_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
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
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_next_LUT4_Z_3)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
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
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE usb_wr_n\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_next_LUT4_Z_2)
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
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_next_LUT4_Z_1_C_LUT4_Z_1)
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
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE word_next_LUT4_Z_1_C_LUT4_Z)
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
    (INSTANCE word_next_LUT4_Z_1)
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
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE stream_valid\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE usb_data\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE bytes_next_LUT4_Z_2_C_LUT4_Z)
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
    (INSTANCE bytes_next_LUT4_Z_2)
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
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE bytes_next_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
)
