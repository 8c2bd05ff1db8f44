# Pin and bank plan of the scanner board, shared by both images

# ADC, LVDS25 on the left edge (banks 6 and 7 at 2.5 V)
LOCATE COMP "adc_dco" SITE "C2";
IOBUF PORT "adc_dco" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc_dco" 51.2 MHZ;
LOCATE COMP "adc_data[0]" SITE "D4";
LOCATE COMP "adc_data[1]" SITE "D2";
LOCATE COMP "adc_data[2]" SITE "F2";
LOCATE COMP "adc_data[3]" SITE "F5";
LOCATE COMP "adc_data[4]" SITE "J6";
LOCATE COMP "adc_data[5]" SITE "K5";
LOCATE COMP "adc_data[6]" SITE "K4";
LOCATE COMP "adc_data[7]" SITE "H3";
LOCATE COMP "adc_data[8]" SITE "K2";
LOCATE COMP "adc_data[9]" SITE "L2";
LOCATE COMP "adc_data[10]" SITE "N1";
LOCATE COMP "adc_data[11]" SITE "P4";
IOBUF PORT "adc_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

# SRAM, LVCMOS25 on the bottom edge (bank 4) and up the right edge (banks 2 and 3)
LOCATE COMP "sram_clk" SITE "AA22";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_ce_n" SITE "AA23";
IOBUF PORT "sram_ce_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_we_n" SITE "AB24";
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_oe_n" SITE "AA24";
IOBUF PORT "sram_oe_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_adsc_n" SITE "AB25";
IOBUF PORT "sram_adsc_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[0]" SITE "AA25";
IOBUF PORT "sram_address[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[1]" SITE "AE25";
IOBUF PORT "sram_address[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[2]" SITE "AD25";
IOBUF PORT "sram_address[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[3]" SITE "AF25";
IOBUF PORT "sram_address[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[4]" SITE "AE26";
IOBUF PORT "sram_address[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[5]" SITE "AD26";
IOBUF PORT "sram_address[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[6]" SITE "AC26";
IOBUF PORT "sram_address[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[7]" SITE "AB26";
IOBUF PORT "sram_address[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[8]" SITE "AA26";
IOBUF PORT "sram_address[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[9]" SITE "C25";
IOBUF PORT "sram_address[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[10]" SITE "C26";
IOBUF PORT "sram_address[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[11]" SITE "C23";
IOBUF PORT "sram_address[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[12]" SITE "C24";
IOBUF PORT "sram_address[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[13]" SITE "D23";
IOBUF PORT "sram_address[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[14]" SITE "D24";
IOBUF PORT "sram_address[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[15]" SITE "B26";
IOBUF PORT "sram_address[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[16]" SITE "B24";
IOBUF PORT "sram_address[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[17]" SITE "D25";
IOBUF PORT "sram_address[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[18]" SITE "E26";
IOBUF PORT "sram_address[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_address[19]" SITE "E24";
IOBUF PORT "sram_address[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[0]" SITE "H24";
IOBUF PORT "sram_data[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[1]" SITE "J24";
IOBUF PORT "sram_data[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[2]" SITE "H25";
IOBUF PORT "sram_data[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[3]" SITE "H26";
IOBUF PORT "sram_data[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[4]" SITE "K25";
IOBUF PORT "sram_data[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[5]" SITE "J26";
IOBUF PORT "sram_data[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[6]" SITE "K24";
IOBUF PORT "sram_data[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[7]" SITE "L24";
IOBUF PORT "sram_data[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[8]" SITE "L25";
IOBUF PORT "sram_data[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[9]" SITE "M26";
IOBUF PORT "sram_data[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[10]" SITE "K26";
IOBUF PORT "sram_data[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[11]" SITE "L26";
IOBUF PORT "sram_data[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[12]" SITE "N26";
IOBUF PORT "sram_data[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[13]" SITE "N25";
IOBUF PORT "sram_data[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[14]" SITE "N24";
IOBUF PORT "sram_data[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[15]" SITE "M24";
IOBUF PORT "sram_data[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[16]" SITE "P23";
IOBUF PORT "sram_data[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[17]" SITE "P22";
IOBUF PORT "sram_data[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[18]" SITE "P21";
IOBUF PORT "sram_data[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[19]" SITE "N23";
IOBUF PORT "sram_data[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[20]" SITE "R23";
IOBUF PORT "sram_data[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[21]" SITE "T22";
IOBUF PORT "sram_data[21]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[22]" SITE "R21";
IOBUF PORT "sram_data[22]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[23]" SITE "T23";
IOBUF PORT "sram_data[23]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[24]" SITE "V23";
IOBUF PORT "sram_data[24]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[25]" SITE "U22";
IOBUF PORT "sram_data[25]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[26]" SITE "U21";
IOBUF PORT "sram_data[26]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[27]" SITE "U23";
IOBUF PORT "sram_data[27]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[28]" SITE "W23";
IOBUF PORT "sram_data[28]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[29]" SITE "V21";
IOBUF PORT "sram_data[29]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[30]" SITE "W22";
IOBUF PORT "sram_data[30]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[31]" SITE "W21";
IOBUF PORT "sram_data[31]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[32]" SITE "T24";
IOBUF PORT "sram_data[32]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[33]" SITE "U24";
IOBUF PORT "sram_data[33]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[34]" SITE "R24";
IOBUF PORT "sram_data[34]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_data[35]" SITE "P24";
IOBUF PORT "sram_data[35]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII and PHY management, LVCMOS33 on the top edge (bank 0)
LOCATE COMP "rgmii_rxc" SITE "A12";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rx_ctl" SITE "E11";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[0]" SITE "D11";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[1]" SITE "C11";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[2]" SITE "B11";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[3]" SITE "A10";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_txc" SITE "A11";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "B10";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "C10";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "D10";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "E10";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "C9";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "phy_mdc" SITE "D9";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS33;
LOCATE COMP "phy_mdio" SITE "D8";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS33;
LOCATE COMP "phy_reset_n" SITE "E8";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS33;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;

# PPS, ADC control and LEDs, LVCMOS33 on the top edge (bank 0)
LOCATE COMP "gps_pps" SITE "C8";
IOBUF PORT "gps_pps" IO_TYPE=LVCMOS33;
LOCATE COMP "adc_spi_sclk" SITE "B4";
IOBUF PORT "adc_spi_sclk" IO_TYPE=LVCMOS33;
LOCATE COMP "adc_spi_mosi" SITE "A4";
IOBUF PORT "adc_spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "adc_spi_miso" SITE "D5";
IOBUF PORT "adc_spi_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "adc_spi_cs_n" SITE "C5";
IOBUF PORT "adc_spi_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "led[0]" SITE "E6";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "D6";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "C6";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[3]" SITE "B6";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;

# Oscillator and front-end control, LVCMOS33 on the top edge (bank 1)
LOCATE COMP "osc_25mhz" SITE "A24";
IOBUF PORT "osc_25mhz" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_25mhz" 25 MHZ;
LOCATE COMP "fe_spi_sclk" SITE "B13";
IOBUF PORT "fe_spi_sclk" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_spi_mosi" SITE "B14";
IOBUF PORT "fe_spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_spi_cs_n" SITE "A14";
IOBUF PORT "fe_spi_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_control[0]" SITE "A15";
IOBUF PORT "fe_control[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_control[1]" SITE "D16";
IOBUF PORT "fe_control[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_control[2]" SITE "E16";
IOBUF PORT "fe_control[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_control[3]" SITE "B16";
IOBUF PORT "fe_control[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_control[4]" SITE "C16";
IOBUF PORT "fe_control[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_control[5]" SITE "A16";
IOBUF PORT "fe_control[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_control[6]" SITE "A17";
IOBUF PORT "fe_control[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_control[7]" SITE "B17";
IOBUF PORT "fe_control[7]" IO_TYPE=LVCMOS33;

# Configuration flash, bank 8 (clock through USRMCLK)
LOCATE COMP "flash_cs_n" SITE "AB2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_mosi" SITE "AE2";
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_miso" SITE "AD2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33;
