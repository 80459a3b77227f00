# Byte lane k = sram_dq[9k+8:9k] then sram_bw_n[k], in column order from the bank 0 side.
LOCATE COMP "sram_dq[0]" SITE "E13"; # bank 1, R0C69A, PCLKT1_1
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[1]" SITE "E14"; # bank 1, R0C69B, PCLKC1_1
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[2]" SITE "D13"; # bank 1, R0C71A, PCLKT1_0
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[3]" SITE "D14"; # bank 1, R0C71B, PCLKC1_0
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[4]" SITE "C13"; # bank 1, R0C74A, GR_PCLK1_0
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[5]" SITE "C14"; # bank 1, R0C74B, GR_PCLK1_1
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[6]" SITE "B13"; # bank 1, R0C76A
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[7]" SITE "B14"; # bank 1, R0C76B
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[8]" SITE "A14"; # bank 1, R0C78A
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[9]" SITE "D16"; # bank 1, R0C80A
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[10]" SITE "E16"; # bank 1, R0C80B
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[11]" SITE "B16"; # bank 1, R0C83A
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[12]" SITE "C16"; # bank 1, R0C83B
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[13]" SITE "A16"; # bank 1, R0C85A
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[14]" SITE "A17"; # bank 1, R0C85B
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[15]" SITE "B17"; # bank 1, R0C96A
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[16]" SITE "C17"; # bank 1, R0C96B
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[17]" SITE "D17"; # bank 1, R0C98A
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[18]" SITE "C18"; # bank 1, R0C101A
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[19]" SITE "D18"; # bank 1, R0C101B
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[20]" SITE "E19"; # bank 1, R0C103A
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[21]" SITE "D19"; # bank 1, R0C103B
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[22]" SITE "C19"; # bank 1, R0C105A
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[23]" SITE "B19"; # bank 1, R0C105B
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[24]" SITE "A18"; # bank 1, R0C107A
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[25]" SITE "A19"; # bank 1, R0C107B
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[26]" SITE "A21"; # bank 1, R0C110A
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[27]" SITE "B21"; # bank 1, R0C112A
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[28]" SITE "C21"; # bank 1, R0C112B
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[29]" SITE "D21"; # bank 1, R0C114A
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[30]" SITE "E21"; # bank 1, R0C114B
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[31]" SITE "C22"; # bank 1, R0C116A
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[32]" SITE "D22"; # bank 1, R0C116B
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[33]" SITE "A23"; # bank 1, R0C119A
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq[34]" SITE "B23"; # bank 1, R0C119B
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
