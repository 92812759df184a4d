Pins, clocks and resets
=======================

The NIC is placed in an LFE5U-85F, speed grade 8, CABGA756. The links and the RGMII ports use the 2.5 V banks on the left (banks 7 and 6) and right (banks 2 and 3) edges, the SRAM uses the 3.3 V banks 0 and 1 on the top edge, and the bottom banks are left to configuration, as the architecture plans in Pins and banks. The top level ``nic_top`` holds the clock and reset block ``nic_clocks``, the I/O cell layers ``nic_io_link``, ``nic_io_rgmii`` and ``nic_io_sram``, and one ``nic_core``.

Pin plan
--------

The pin plan is derived by ``scripts/gen_pins.py`` from the Trellis database of the device (``iodb.json`` for balls, banks and pin functions, ``tilegrid.json`` and the PIC tile data for the I/O types). The script writes the pin section of ``constraints/nic.lpf`` and the two tables below, and checks the plan against the rules of this section. ``make pins-check`` fails when the committed files differ from what the script writes, or when the script's own planted faults are not caught.

A true LVDS output driver exists only where the PIC tile data offers ``OUTPUT_LVDS`` as a base type. In the Trellis database that is the case for PIO A of the left and right PIC tiles (``PICL0``, ``PICL1``, ``PICR0``, ``PICR1`` and their DQS variants) and for no top or bottom tile. A pair is therefore a bonded PIO A with the bonded PIO B of the same PIC, which gives 28 pairs per side (12 in banks 7 and 2, 16 in banks 6 and 3). nextpnr-ecp5 accepts ``IO_TYPE=LVDS`` on an output at any site when it packs, so the rule is checked by the generator and nowhere else.

Every link takes three consecutive A/B pairs in its bank (data in, credit out, forwarded clock out), so its three lanes share one PIC column of IOLOGIC fed by the same edge clock. Links 0 and 1 are in bank 7, links 2 and 3 in bank 6, links 4 and 5 in bank 2 and links 6 and 7 in bank 3. Each RGMII receive clock is on the ``PCLKT<bank>_0`` input of its port's bank, and the rest of the port fills the PICs nearest to it. The 25 MHz oscillator is on ``ULC_GPLL0T_IN`` (ball C5), a PLL input pin of bank 7. The LVDS inputs use the 100 Ω on-die termination.

The PHY resets are one per port and MDC/MDIO one pair per side, which gives the architecture's counts. The generator requires these counts.

.. list-table:: Pins per side
   :header-rows: 1

   * - Side
     - Signals
     - Planned by the architecture
     - Used
     - Bonded
   * - Left
     - links 0 to 3, ports 0 and 1, oscillator, reset, SPI, MDC/MDIO 0, PHY resets 0 and 1
     - 58 of 112
     - 58
     - 112
   * - Right
     - links 4 to 7, ports 2 and 3, MDC/MDIO 1, PHY resets 2 and 3
     - 52 of 112
     - 52
     - 112
   * - Top
     - SRAM: 72 DQ, 20 address, CLK, CEN, CE, WE, ADV/LD, OE
     - 98 of 104
     - 98
     - 104

.. begin pins

.. list-table:: Bank use (generated)
   :header-rows: 1

   * - Side
     - Bank
     - VCCIO
     - Pins used
     - Pins bonded
   * - left
     - 7
     - 2.5 V
     - 25
     - 48
   * - left
     - 6
     - 2.5 V
     - 33
     - 64
   * - right
     - 2
     - 2.5 V
     - 24
     - 48
   * - right
     - 3
     - 2.5 V
     - 28
     - 64
   * - top
     - 0
     - 3.3 V
     - 56
     - 56
   * - top
     - 1
     - 3.3 V
     - 42
     - 48

.. csv-table:: Pin plan (generated)
   :header: Signal, Ball, Complement, Bank, PIC, Direction, I/O type, Pin function
   :widths: 22, 8, 10, 6, 10, 9, 10, 17

   osc_25m, C5, , 7, R11C0A, in, LVCMOS25, ULC_GPLL0T_IN
   lvds_data_p[0], D4, E4, 7, R14C0A, in, LVDS, 
   lvds_credit_p[0], B1, C2, 7, R17C0A, out, LVDS, 
   lvds_clk_p[0], F3, E3, 7, R20C0A, out, LVDS, 
   lvds_data_p[1], F2, E1, 7, R23C0A, in, LVDS, 
   lvds_credit_p[1], H2, H3, 7, R26C0A, out, LVDS, 
   lvds_clk_p[1], K2, J1, 7, R29C0A, out, LVDS, 
   rgmii_rxc[0], P6, , 7, R44C0C, in, LVCMOS25, PCLKT7_0
   rgmii_rx_ctl[0], P7, , 7, R44C0D, in, LVCMOS25, PCLKC7_0
   rgmii_rxd[0], N6, , 7, R44C0A, in, LVCMOS25, PCLKT7_1
   rgmii_rxd[1], N7, , 7, R44C0B, in, LVCMOS25, PCLKC7_1
   rgmii_rxd[2], L7, , 7, R41C0C, in, LVCMOS25, GR_PCLK7_0
   rgmii_rxd[3], L6, , 7, R41C0D, in, LVCMOS25, 
   rgmii_txc[0], N3, , 7, R41C0A, out, LVCMOS25, GR_PCLK7_1
   rgmii_tx_ctl[0], N4, , 7, R41C0B, out, LVCMOS25, 
   rgmii_txd[0], K5, , 7, R38C0C, out, LVCMOS25, 
   rgmii_txd[1], L4, , 7, R38C0D, out, LVCMOS25, 
   rgmii_txd[2], K6, , 7, R38C0A, out, LVCMOS25, 
   rgmii_txd[3], K7, , 7, R38C0B, out, LVCMOS25, 
   rgmii_rxc[1], R7, , 6, R47C0C, in, LVCMOS25, PCLKT6_0
   rgmii_rx_ctl[1], T7, , 6, R47C0D, in, LVCMOS25, PCLKC6_0
   rgmii_rxd[4], P5, , 6, R47C0A, in, LVCMOS25, PCLKT6_1
   rgmii_rxd[5], P4, , 6, R47C0B, in, LVCMOS25, PCLKC6_1
   rgmii_rxd[6], U6, , 6, R50C0C, in, LVCMOS25, GR_PCLK6_1
   rgmii_rxd[7], U7, , 6, R50C0D, in, LVCMOS25, 
   rgmii_txc[1], R6, , 6, R50C0A, out, LVCMOS25, GR_PCLK6_0
   rgmii_tx_ctl[1], T6, , 6, R50C0B, out, LVCMOS25, 
   rgmii_txd[4], T4, , 6, R53C0C, out, LVCMOS25, 
   rgmii_txd[5], U5, , 6, R53C0D, out, LVCMOS25, 
   rgmii_txd[6], R4, , 6, R53C0A, out, LVCMOS25, 
   rgmii_txd[7], T5, , 6, R53C0B, out, LVCMOS25, 
   lvds_data_p[2], U4, V4, 6, R56C0A, in, LVDS, 
   lvds_credit_p[2], P2, P3, 6, R59C0A, out, LVDS, 
   lvds_clk_p[2], N1, P1, 6, R62C0A, out, LVDS, 
   lvds_data_p[3], R1, T2, 6, R65C0A, in, LVDS, 
   lvds_credit_p[3], T1, U1, 6, R68C0A, out, LVDS, 
   lvds_clk_p[3], Y7, Y6, 6, R71C0A, out, LVDS, 
   rst_n, V6, , 6, R56C0C, in, LVCMOS25, 
   spi_sck, V7, , 6, R56C0D, in, LVCMOS25, 
   spi_cs_n, R3, , 6, R59C0C, in, LVCMOS25, 
   spi_mosi, T3, , 6, R59C0D, in, LVCMOS25, 
   spi_miso, U2, , 6, R62C0C, out, LVCMOS25, 
   mdc[0], U3, , 6, R62C0D, out, LVCMOS25, 
   mdio[0], W3, , 6, R65C0C, inout, LVCMOS25, 
   phy_rst_n[0], Y3, , 6, R65C0D, out, LVCMOS25, 
   phy_rst_n[1], V1, , 6, R68C0C, out, LVCMOS25, 
   lvds_data_p[4], C28, D28, 2, R11C126A, in, LVDS, URC_GPLL0T_IN
   lvds_credit_p[4], D29, E29, 2, R14C126A, out, LVDS, 
   lvds_clk_p[4], B32, C31, 2, R17C126A, out, LVDS, 
   lvds_data_p[5], F30, E30, 2, R20C126A, in, LVDS, 
   lvds_credit_p[5], F31, E32, 2, R23C126A, out, LVDS, 
   lvds_clk_p[5], H31, H30, 2, R26C126A, out, LVDS, 
   rgmii_rxc[2], P27, , 2, R44C126C, in, LVCMOS25, PCLKT2_0
   rgmii_rx_ctl[2], P26, , 2, R44C126D, in, LVCMOS25, PCLKC2_0
   rgmii_rxd[8], N27, , 2, R44C126A, in, LVCMOS25, PCLKT2_1
   rgmii_rxd[9], N26, , 2, R44C126B, in, LVCMOS25, PCLKC2_1
   rgmii_rxd[10], L26, , 2, R41C126C, in, LVCMOS25, GR_PCLK2_0
   rgmii_rxd[11], L27, , 2, R41C126D, in, LVCMOS25, 
   rgmii_txc[2], N30, , 2, R41C126A, out, LVCMOS25, GR_PCLK2_1
   rgmii_tx_ctl[2], N29, , 2, R41C126B, out, LVCMOS25, 
   rgmii_txd[8], K28, , 2, R38C126C, out, LVCMOS25, 
   rgmii_txd[9], L29, , 2, R38C126D, out, LVCMOS25, 
   rgmii_txd[10], K27, , 2, R38C126A, out, LVCMOS25, 
   rgmii_txd[11], K26, , 2, R38C126B, out, LVCMOS25, 
   rgmii_rxc[3], R26, , 3, R47C126C, in, LVCMOS25, PCLKT3_0
   rgmii_rx_ctl[3], T26, , 3, R47C126D, in, LVCMOS25, PCLKC3_0
   rgmii_rxd[12], P28, , 3, R47C126A, in, LVCMOS25, PCLKT3_1
   rgmii_rxd[13], P29, , 3, R47C126B, in, LVCMOS25, PCLKC3_1
   rgmii_rxd[14], U27, , 3, R50C126C, in, LVCMOS25, GR_PCLK3_1
   rgmii_rxd[15], U26, , 3, R50C126D, in, LVCMOS25, 
   rgmii_txc[3], R27, , 3, R50C126A, out, LVCMOS25, GR_PCLK3_0
   rgmii_tx_ctl[3], T27, , 3, R50C126B, out, LVCMOS25, 
   rgmii_txd[12], T29, , 3, R53C126C, out, LVCMOS25, 
   rgmii_txd[13], U28, , 3, R53C126D, out, LVCMOS25, 
   rgmii_txd[14], R29, , 3, R53C126A, out, LVCMOS25, 
   rgmii_txd[15], T28, , 3, R53C126B, out, LVCMOS25, 
   lvds_data_p[6], U29, V29, 3, R56C126A, in, LVDS, 
   lvds_credit_p[6], P31, P30, 3, R59C126A, out, LVDS, 
   lvds_clk_p[6], N32, P32, 3, R62C126A, out, LVDS, 
   lvds_data_p[7], R32, T31, 3, R65C126A, in, LVDS, 
   lvds_credit_p[7], T32, U32, 3, R68C126A, out, LVDS, 
   lvds_clk_p[7], Y26, Y27, 3, R71C126A, out, LVDS, 
   mdc[1], V27, , 3, R56C126C, out, LVCMOS25, 
   mdio[1], V26, , 3, R56C126D, inout, LVCMOS25, 
   phy_rst_n[2], R30, , 3, R59C126C, out, LVCMOS25, 
   phy_rst_n[3], T30, , 3, R59C126D, out, LVCMOS25, 
   sram_dq[0], B3, , 0, R0C4A, inout, LVCMOS33, ULC_GPLL1T_IN
   sram_dq[1], B4, , 0, R0C4B, inout, LVCMOS33, ULC_GPLL1C_IN
   sram_dq[2], A2, , 0, R0C6A, inout, LVCMOS33, 
   sram_dq[3], A3, , 0, R0C6B, inout, LVCMOS33, 
   sram_dq[4], A4, , 0, R0C9A, inout, LVCMOS33, 
   sram_dq[5], A5, , 0, R0C9B, inout, LVCMOS33, 
   sram_dq[6], D7, , 0, R0C11A, inout, LVCMOS33, 
   sram_dq[7], C7, , 0, R0C11B, inout, LVCMOS33, 
   sram_dq[8], B7, , 0, R0C13A, inout, LVCMOS33, 
   sram_dq[9], A7, , 0, R0C13B, inout, LVCMOS33, 
   sram_dq[10], F8, , 0, R0C15A, inout, LVCMOS33, 
   sram_dq[11], E8, , 0, R0C15B, inout, LVCMOS33, 
   sram_dq[12], D8, , 0, R0C18A, inout, LVCMOS33, 
   sram_dq[13], C8, , 0, R0C18B, inout, LVCMOS33, 
   sram_dq[14], B8, , 0, R0C20A, inout, LVCMOS33, 
   sram_dq[15], A8, , 0, R0C20B, inout, LVCMOS33, 
   sram_dq[16], F9, , 0, R0C22A, inout, LVCMOS33, 
   sram_dq[17], D9, , 0, R0C22B, inout, LVCMOS33, 
   sram_dq[18], C9, , 0, R0C24A, inout, LVCMOS33, 
   sram_dq[19], A9, , 0, R0C24B, inout, LVCMOS33, 
   sram_dq[20], F10, , 0, R0C27A, inout, LVCMOS33, 
   sram_dq[21], E10, , 0, R0C27B, inout, LVCMOS33, 
   sram_dq[22], D10, , 0, R0C29A, inout, LVCMOS33, 
   sram_dq[23], C10, , 0, R0C29B, inout, LVCMOS33, 
   sram_dq[24], B10, , 0, R0C31A, inout, LVCMOS33, 
   sram_dq[25], A10, , 0, R0C31B, inout, LVCMOS33, 
   sram_dq[26], F11, , 0, R0C33A, inout, LVCMOS33, 
   sram_dq[27], E11, , 0, R0C33B, inout, LVCMOS33, 
   sram_dq[28], D11, , 0, R0C36A, inout, LVCMOS33, 
   sram_dq[29], C11, , 0, R0C36B, inout, LVCMOS33, 
   sram_dq[30], B11, , 0, R0C38A, inout, LVCMOS33, 
   sram_dq[31], A11, , 0, R0C38B, inout, LVCMOS33, 
   sram_dq[32], F13, , 0, R0C40A, inout, LVCMOS33, 
   sram_dq[33], D13, , 0, R0C40B, inout, LVCMOS33, 
   sram_dq[34], C13, , 0, R0C42A, inout, LVCMOS33, 
   sram_dq[35], A13, , 0, R0C42B, inout, LVCMOS33, 
   sram_addr[0], F14, , 0, R0C45A, out, LVCMOS33, 
   sram_addr[1], E14, , 0, R0C45B, out, LVCMOS33, 
   sram_addr[2], D14, , 0, R0C47A, out, LVCMOS33, 
   sram_addr[3], C14, , 0, R0C47B, out, LVCMOS33, 
   sram_addr[4], B14, , 0, R0C49A, out, LVCMOS33, 
   sram_addr[5], A14, , 0, R0C49B, out, LVCMOS33, 
   sram_addr[6], F15, , 0, R0C51A, out, LVCMOS33, 
   sram_addr[7], D15, , 0, R0C51B, out, LVCMOS33, 
   sram_addr[8], C15, , 0, R0C54A, out, LVCMOS33, 
   sram_addr[9], A15, , 0, R0C54B, out, LVCMOS33, 
   sram_addr[10], F16, , 0, R0C56A, out, LVCMOS33, 
   sram_addr[11], E16, , 0, R0C56B, out, LVCMOS33, 
   sram_addr[12], D16, , 0, R0C58A, out, LVCMOS33, 
   sram_addr[13], C16, , 0, R0C58B, out, LVCMOS33, 
   sram_addr[14], B16, , 0, R0C60A, out, LVCMOS33, GR_PCLK0_1
   sram_addr[15], A16, , 0, R0C60B, out, LVCMOS33, GR_PCLK0_0
   sram_addr[16], A17, , 0, R0C63A, out, LVCMOS33, PCLKT0_1
   sram_addr[17], B17, , 0, R0C63B, out, LVCMOS33, PCLKC0_1
   sram_addr[18], C17, , 0, R0C65A, out, LVCMOS33, PCLKT0_0
   sram_addr[19], D17, , 0, R0C65B, out, LVCMOS33, PCLKC0_0
   sram_clk, E17, , 1, R0C69A, out, LVCMOS33, PCLKT1_1
   sram_cen_n, F17, , 1, R0C69B, out, LVCMOS33, PCLKC1_1
   sram_ce_n, A18, , 1, R0C71A, out, LVCMOS33, PCLKT1_0
   sram_we_n, C18, , 1, R0C71B, out, LVCMOS33, PCLKC1_0
   sram_adv_ld, D18, , 1, R0C74A, out, LVCMOS33, GR_PCLK1_0
   sram_oe_n, F18, , 1, R0C74B, out, LVCMOS33, GR_PCLK1_1
   sram_dq[36], A19, , 1, R0C76A, inout, LVCMOS33, 
   sram_dq[37], B19, , 1, R0C76B, inout, LVCMOS33, 
   sram_dq[38], C19, , 1, R0C78A, inout, LVCMOS33, 
   sram_dq[39], D19, , 1, R0C78B, inout, LVCMOS33, 
   sram_dq[40], E19, , 1, R0C80A, inout, LVCMOS33, 
   sram_dq[41], F19, , 1, R0C80B, inout, LVCMOS33, 
   sram_dq[42], A20, , 1, R0C83A, inout, LVCMOS33, 
   sram_dq[43], C20, , 1, R0C83B, inout, LVCMOS33, 
   sram_dq[44], D20, , 1, R0C85A, inout, LVCMOS33, 
   sram_dq[45], F20, , 1, R0C85B, inout, LVCMOS33, 
   sram_dq[46], A22, , 1, R0C87A, inout, LVCMOS33, 
   sram_dq[47], B22, , 1, R0C87B, inout, LVCMOS33, 
   sram_dq[48], C22, , 1, R0C89A, inout, LVCMOS33, 
   sram_dq[49], D22, , 1, R0C89B, inout, LVCMOS33, 
   sram_dq[50], E22, , 1, R0C92A, inout, LVCMOS33, 
   sram_dq[51], F22, , 1, R0C92B, inout, LVCMOS33, 
   sram_dq[52], A23, , 1, R0C94A, inout, LVCMOS33, 
   sram_dq[53], B23, , 1, R0C94B, inout, LVCMOS33, 
   sram_dq[54], C23, , 1, R0C96A, inout, LVCMOS33, 
   sram_dq[55], D23, , 1, R0C96B, inout, LVCMOS33, 
   sram_dq[56], E23, , 1, R0C98A, inout, LVCMOS33, 
   sram_dq[57], F23, , 1, R0C98B, inout, LVCMOS33, 
   sram_dq[58], A24, , 1, R0C101A, inout, LVCMOS33, 
   sram_dq[59], C24, , 1, R0C101B, inout, LVCMOS33, 
   sram_dq[60], D24, , 1, R0C103A, inout, LVCMOS33, 
   sram_dq[61], F24, , 1, R0C103B, inout, LVCMOS33, 
   sram_dq[62], A25, , 1, R0C105A, inout, LVCMOS33, 
   sram_dq[63], B25, , 1, R0C105B, inout, LVCMOS33, 
   sram_dq[64], C25, , 1, R0C107A, inout, LVCMOS33, 
   sram_dq[65], D25, , 1, R0C107B, inout, LVCMOS33, 
   sram_dq[66], E25, , 1, R0C110A, inout, LVCMOS33, 
   sram_dq[67], F25, , 1, R0C110B, inout, LVCMOS33, 
   sram_dq[68], A26, , 1, R0C112A, inout, LVCMOS33, 
   sram_dq[69], B26, , 1, R0C112B, inout, LVCMOS33, 
   sram_dq[70], C26, , 1, R0C114A, inout, LVCMOS33, 
   sram_dq[71], D26, , 1, R0C114B, inout, LVCMOS33, 

.. end pins

Clocks
------

One oscillator feeds three PLLs. The oscillator pin reaches one PLL through its dedicated input and the other two through the primary clock network. The fourth PLL is unused.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Net
     - MHz
     - Source
     - Use
   * - oscillator
     - ``osc_25m``
     - 25
     - pin C5
     - PLL reference, edge clock start-up sequence, reset of that sequence
   * - core
     - ``clk_core``
     - 80
     - PLL A CLKOP
     - core units, register port, SPI sampling
   * - tag
     - ``clk_tag``
     - 90
     - PLL A CLKOS
     - tag engine
   * - sram
     - ``clk_sram``
     - 120
     - PLL A CLKOS2
     - SRAM controller and pin registers
   * - sram_out
     - ``clk_sram_out``
     - 120, 217.5°
     - PLL A CLKOS3
     - SRAM clock pin only
   * - edge clock
     - ``eclk_bank7``, ``eclk_bank6``, ``eclk_right``
     - 300
     - PLL B CLKOP through ECLKSYNCB
     - link gearing
   * - link_l, link_r
     - ``clk_link_l``, ``clk_link_r``
     - 150
     - CLKDIVF, divide by 2, one per side
     - link logic and gearing
   * - tx, tx_90
     - ``clk_tx``, ``clk_tx_90``
     - 125, 0° and 90°
     - PLL C CLKOP, CLKOS
     - RGMII transmit, TXC pins
   * - rx0 to rx3
     - ``clk_rx[3:0]``
     - 125
     - RGMII RXC pins
     - RGMII receive

The PLL settings below keep every phase frequency detector between 3.125 and 400 MHz and every VCO between 400 and 800 MHz, the ECP5 sysCLOCK PLL limits. The feedback is taken from CLKOP, so the output frequency of CLKOP is the reference divided by CLKI_DIV and multiplied by CLKFB_DIV. Zero phase is CPHASE = DIV − 1. Each further CPHASE step delays an output by one VCO period and each FPHASE step by an eighth of one. The simulation model ``sim/prim/EHXPLLL.v`` uses exactly this rule. ``ecppll`` gives the same dividers for PLL B and PLL C. For PLL A it proposes a 560 MHz VCO with 93.3 and 140 MHz outputs, because it does not search for a VCO that all four outputs divide.

.. list-table:: PLL settings
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - PFD
     - VCO
     - Output: DIV, CPHASE, FPHASE, frequency, phase
   * - A
     - 5
     - 16
     - 5 MHz
     - 720 MHz
     - CLKOP 9, 8, 0, 80 MHz. CLKOS 8, 7, 0, 90 MHz. CLKOS2 6, 5, 0, 120 MHz. CLKOS3 6, 8, 5, 120 MHz, 3.625 VCO periods = 5.03 ns = 217.5°
   * - B
     - 1
     - 12
     - 25 MHz
     - 600 MHz
     - CLKOP 2, 1, 0, 300 MHz
   * - C
     - 1
     - 5
     - 25 MHz
     - 625 MHz
     - CLKOP 5, 4, 0, 125 MHz. CLKOS 5, 5, 2, 125 MHz, 1.25 VCO periods = 2 ns = 90°

PLL B drives the ECLKSYNCB of bank 7 and of bank 6 on its own side. The right side is reached through an ECLKBRIDGECS whose output feeds the bridge ECLKSYNCB, and nextpnr promotes that one edge clock to banks 2 and 3. Both bridge inputs are tied to the PLL, because the router requires a dedicated source on each. The left CLKDIVF divides the bank 6 edge clock and also clocks the bank 7 gearing, and the right CLKDIVF divides the bridged edge clock. A second link PLL was not needed.

The LPF gives a FREQUENCY for the oscillator, every RXC pin and every PLL, edge clock and divider output. nextpnr-ecp5 derives the PLL, CLKDIVF and ECLKSYNCB outputs from the oscillator constraint by itself and reports the derived periods (150.015 MHz for the dividers, from the rounded 3.333 ns edge clock period), so the net constraints of these clocks only repeat them. The RXC constraints cannot be derived and are required. ``clk_tx_90`` and ``clk_sram_out`` drive only output gearing and have no internal paths. The design uses 13 of the 16 primary clocks of a quadrant.

Edge clock start-up
~~~~~~~~~~~~~~~~~~~

The 1:4 gearing needs its CLKDIVF to start on a known edge clock edge. ``nic_ddr_sync`` (one per side, in the oscillator domain) steps through the sequence below after the PLL B lock has been synchronized. Loss of lock returns it to step 0.

.. list-table:: Edge clock start-up, one step per 40 ns oscillator cycle
   :header-rows: 1

   * - Step
     - CLKDIVF RST
     - ECLKSYNCB STOP
     - Link reset
   * - 0, waiting for lock
     - asserted
     - asserted
     - asserted
   * - 1
     - asserted
     - asserted
     - asserted
   * - 2, 3
     - released
     - asserted
     - asserted
   * - 4 to 6
     - released
     - released
     - asserted
   * - 7
     - released
     - released
     - released after 4 link clock edges

Resets
------

Every domain has its own reset synchronizer ``nic_reset_sync``. It is three copies of a 4-stage chain (``copy_a``, ``copy_b``, ``copy_c``, kept through synthesis), and each stage loads the vote of the previous stage of all three copies, so a flipped stage is repaired on the next edge. The chains are never voted at their output. The domain reset is three wires, the last stage of each chain, and copy k of every unit in the domain takes wire k. A single data path takes the majority of the three wires. No pin is reset asynchronously by a requested reset while its clock runs. The SRAM pin registers take the sram reset synchronously and the link gearing takes only the edge clock start-up, both through resets of their own (table below). The RGMII transmit registers are reset only while PLL C is unlocked, the SRAM DQ registers have no reset, and the RGMII receive registers, which drive no pin, take the vote of their domain reset. A request therefore reaches the pins through the logic behind them, at a clock edge.

Each chain copy is set asynchronously and cleared on the clock. The reset pin and the lock of the domain's PLL enter every copy as active-low sources, so each copy makes its own set and no single cell resets all three copies. A copy's chain is also set by the request bit of its own copy and, for link_l and link_r, by the done flag of its own copy of the edge clock start-up sequencer. The reset is released on the fourth edge of the domain clock after every cause has gone, and because every stage is voted the three wires are released on the same edge. A transient on the set of one copy asserts only that copy's wire, until the next edge, and the voted feedback of every unit restores the state of the copies that it reset.

.. list-table:: Domain resets
   :header-rows: 1

   * - Request bit
     - Domain
     - Clock
     - Also asserted while
   * - 0
     - core
     - ``clk_core``
     - PLL A unlocked
   * - 1
     - tag
     - ``clk_tag``
     - PLL A unlocked
   * - 2
     - sram
     - ``clk_sram``
     - PLL A unlocked
   * - 3
     - link_l
     - ``clk_link_l``
     - left edge clock start-up not at step 7
   * - 4
     - link_r
     - ``clk_link_r``
     - right edge clock start-up not at step 7
   * - 5
     - tx
     - ``clk_tx``
     - PLL C unlocked
   * - 6 to 9
     - rx0 to rx3
     - ``clk_rx[0]`` to ``clk_rx[3]``
     - nothing else, a missing PHY clock holds the reset because it cannot be released

``reset_request`` carries three copies of the 10 request bits from the core, one for each chain copy. The oscillator domain has its own synchronizer, set by the reset pin only. ``vote_disagree`` reports, for each synchronizer, that one chain differs from the other two (bits 0 to 9 in the clock of their domain, bit 10 the oscillator synchronizer, bit 11 the two start-up sequencers), registered in its own clock, so the upset log can count repaired upsets. Bit 2 also carries the SRAM pin power-on synchronizer, and bits 3 and 4 the gearing synchronizers of their side.

``nic_core`` and the SRAM controller make further resets with the same module, each released on the fourth edge of its clock:

.. list-table:: Further resets
   :header-rows: 1

   * - Reset
     - Clock
     - Set by
     - Used by
   * - ``rst_supervisor``
     - ``clk_core``
     - ``rst_n`` low or PLL A unlocked (active-low sources)
     - register port, upset log, core clock counter bank, destination side of the port count crossings
   * - ``rst_por`` of the sram side
     - ``clk_sram``
     - ``rst_supervisor``
     - initialised flag and power-on walk of the SRAM controller
   * - ``rst_por`` of each link side
     - ``clk_link_l``, ``clk_link_r``
     - ``rst_supervisor``
     - each link's count of committed words, expected sequence number and credit snapshot
   * - controller reset
     - ``clk_sram``
     - ``rst_sram``
     - the SRAM controller, which takes its reset synchronously
   * - link reset
     - link clock of the side
     - the side's reset or LINK_ENABLE of that link cleared
     - one link
   * - ``rst_ring``
     - ``clk_sram``
     - ``rst_core``
     - ring pointers and data path of the SRAM controller
   * - ``rst_sram_power``
     - ``clk_sram``
     - ``rst_n`` low or PLL A unlocked
     - asynchronous reset of the SRAM pin registers, which take ``rst_sram`` through a register of their own otherwise
   * - ``rst_gearing_l``, ``rst_gearing_r``
     - link clock of the side
     - the side's edge clock start-up not at step 7
     - the IDDRX2F and ODDRX2F of every lane of the side

I/O layers
----------

Links
~~~~~

Each data lane passes a DELAYF and an IDDRX2F. Each credit lane and each forwarded clock leave through an ODDRX2F, and the forwarded clock sends the pattern 1100 so that it takes the same output path as the credit lane. The link logic exchanges 4 bits per ``clk_link`` cycle with the gearing.

The gearing is reset only by the edge clock start-up (``rst_gearing_l`` and ``rst_gearing_r``), which holds it while the divider starts. A reset or a disabled link leaves its gearing running, so the forwarded clock runs whenever PLL B is locked and the start-up has finished. A link in reset sends K28.5 of both disparities in turn on its credit lane. The 20 bits of that pair fall into five 4-bit groups that are all different, so the link's credit register steps through them from its own value and needs no other state. The character in flight when the reset begins is cut, so the board sees at most one invalid character, and a disparity error on the comma after it, before it realigns on the next comma. The lane leaves the pattern at the end of a K28.5 of positive disparity, up to four clocks after the reset ends. It then goes on with three commas and a whole credit word at the same character boundary and with no disparity error, because the encoder's pipeline restarts holding those characters.

.. list-table:: Link I/O ports of ``nic_core``, per link
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``link_rx_bits[3:0]``
     - from the pins
     - the four bits received in one link clock cycle, bit 0 the oldest
   * - ``link_tx_bits[3:0]``
     - to the pins
     - the four credit lane bits of one cycle, bit 0 sent first
   * - ``link_delay_loadn``
     - to the delay
     - low reloads the initial delay (0 taps)
   * - ``link_delay_move``
     - to the delay
     - a rising edge moves the delay one tap
   * - ``link_delay_direction``
     - to the delay
     - low moves to a longer delay, high to a shorter one
   * - ``link_delay_cflag``
     - from the delay
     - high when the delay is at the end it is moved towards

RGMII
~~~~~

RXD and RX_CTL pass a DELAYG of 49 taps and an IDDRX1F clocked by the port's RXC, which reaches the IOLOGIC through the primary clock network. TXD and TX_CTL leave through an ODDRX1F clocked by ``clk_tx``, and TXC comes from ``clk_tx_90`` through an ODDRX1F (1 then 0), so each TXC edge comes 2 ns after the data changes. The PHYs delay RXC internally (RGMII-ID) and add no delay to TXC. The transmit registers are reset only while PLL C is unlocked, and the port's own synchronous reset idles TX_CTL at a ``clk_tx`` edge. TXC runs through every reset.

.. list-table:: RGMII ports of ``nic_core``, per port
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``eth_rx_data[7:0]``
     - from the pins
     - one byte per ``clk_rx`` cycle, bits 3:0 from the rising edge, 7:4 from the falling edge
   * - ``eth_rx_ctl[1:0]``
     - from the pins
     - bit 0 RX_CTL at the rising edge (RX_DV), bit 1 at the falling edge (RX_DV xor RX_ER)
   * - ``eth_tx_data[7:0]``
     - to the pins
     - one byte per ``clk_tx`` cycle, bits 3:0 sent first
   * - ``eth_tx_ctl[1:0]``
     - to the pins
     - bit 0 TX_EN, bit 1 TX_EN xor TX_ER

The budget below takes the PHY figures of RGMII v2.0 as assumed, the cell delays from the Trellis timing database of speed grade 8 (``cells.json``) and the routing delays from nextpnr-ecp5 0.11.1. Neither database gives the delay of the primary clock network, which nextpnr models as zero. It is taken from the device's own compensation instead: nextpnr packs a DELAYG with ``DEL_MODE`` ``SCLK_ZEROHOLD`` as 59 taps, the data delay that makes the hold time at the pin zero for an input captured by a primary clock. That delay equals the insertion of RXC relative to RXD at the IOLOGIC (Δ) plus the IDDRX1F hold time, so Δ = 59 taps − 0.197 ns. A tap is assumed to be 25 ps, as for the link's DELAYF.

.. list-table:: RGMII receive budget (ns), at the IOLOGIC, relative to an RXC edge at the pin
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - RXC period, data sampled on both edges
     - 8.0
     - 125 MHz
   * - data valid before and after each RXC edge at the pins, t_s and t_h
     - 1.0 and 1.0
     - assumed, PHY with internal RXC delay, board skew included
   * - pad to PIO output, LVCMOS25, RXC and RXD alike
     - 0.826 to 0.876
     - Trellis, ``PIO:IOTYPE=LVCMOS25``, PAD to PADDI
   * - RXD, PIO to IOLOGIC
     - 0.05
     - nextpnr, routed
   * - RXC, PIO to the primary clock buffer (DCCA)
     - 0.25
     - nextpnr, routed
   * - primary clock network to the IOLOGIC
     - not modelled
     - nextpnr gives 0
   * - Δ, RXC insertion less the RXD path
     - 59 taps − 0.197 = 1.278
     - ``SCLK_ZEROHOLD`` of nextpnr
   * - IDDRX1F setup and hold
     - 0.305 and 0.197
     - Trellis, ``IOLOGIC:MODE=IDDRX1F``
   * - DELAYG on RXD and RX_CTL, D
     - 49 taps = 1.225
     - this design

Setup needs t_s + Δ − D − 0.305 ≥ 0 and hold needs t_h − Δ + D − 0.197 ≥ 0. With Δ and D both counted in taps, the setup margin is 1.0 + 10 taps − 0.502 = 0.75 ns and the hold margin 1.0 − 10 taps = 0.75 ns. The spread of the input buffer delays between two pins (0.05 ns) leaves 0.70 ns on each side, and a tap of 20 to 30 ps instead of 25 ps moves each margin by at most 0.05 ns. D is the balance point Δ − (0.305 − 0.197) / 2 = 1.224 ns, rounded to whole taps. Without the delay the hold margin would be 1.0 − 1.278 − 0.197 = −0.48 ns, so RXD and RX_CTL must not be captured directly.

.. list-table:: RGMII transmit budget (ns), at the PHY pins
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - TXC after the data change, CLKOS of PLL C
     - 2.0
     - PLL setting
   * - ODDRX1F clock to output, data and TXC alike
     - 0.739 to 0.743
     - Trellis, ``IOLOGIC:MODE=ODDRX1F``, CLK to IOLDO
   * - PIO output, LVCMOS25, data and TXC alike
     - 1.736 to 1.766
     - Trellis, ``PIO:IOTYPE=LVCMOS25``, PADDO to PAD
   * - skew of ``clk_tx`` and ``clk_tx_90`` at the IOLOGIC
     - ±0.2
     - assumed, nextpnr gives 0
   * - half period of ``clk_tx``
     - 4.0 ± 0.1
     - assumed
   * - board skew of TXC against TXD
     - ±0.1
     - assumed
   * - PHY setup and hold, no internal delay
     - 1.0 and 1.0
     - assumed

Data and TXC pass the same cells, so their spread adds 0.034 ns of skew. The PHY sees a setup time of 2.0 − 0.034 − 0.2 − 0.1 = 1.67 ns and a hold time of 3.9 − 2.0 − 0.034 − 0.2 − 0.1 = 1.57 ns, a margin of 0.67 and 0.57 ns. nextpnr-ecp5 accepts the ``INPUT_SETUP`` and ``CLOCK_TO_OUT`` preferences of an LPF without a message and ignores them, so the LPF gives RXC its frequency and no I/O timing, and these budgets are checked here only.

SRAM
~~~~

DQ has one input and one output register in its PIO, and a PIO holds exactly one output register. Fabric logic cannot sit between that register and the pad, so three copies of an I/O register voted after it are impossible. A vote placed before the single I/O register would leave one storage element whose upset puts a wrong address or a wrong write enable on the pins for a cycle, and the SRAM would store a valid codeword at the wrong address. Address and control (CEN, CE, WE, ADV/LD, OE) and the DQ output enable are therefore held in three fabric registers (``nic_sram_pin_copy``, instances ``copy_a``, ``copy_b`` and ``copy_c``), each loaded from its own copy of the controller, and their majority LUT drives the pad with the PIO register bypassed. The three registers are the only state between the controller copies and the pin. An upset changes one of them, the vote is unchanged, and the register is reloaded on the next edge, so one upset cannot emit a wrong address or command. DQ data is protected by its check bits instead.

The sram reset is set asynchronously by a request from the core clock, so each pin register copy registers its wire of ``rst_sram`` once more and loads the idle values (deselected, clock enabled, DQ released) in the clock after that. The pins therefore change only at ``clk_sram`` edges, and they go idle on the same edge as the values that the controller drives after taking the reset. Only ``rst_sram_power`` sets the copies asynchronously. It is asserted while the reset pin is low or PLL A is unlocked, when ``clk_sram`` may not run, and the power-on walk rewrites every SRAM word after either, so a command cut by it cannot leave a wrong word behind. The DQ registers have no reset, because the voted output enable alone decides when DQ is driven and a reset net shared by all 72 bits could turn write data into the zero codeword.

The price is a longer clock-to-pad time for address and control than for DQ, which sets the phase of the SRAM clock. ``check_io_cells.py`` confirms in the packed netlist that every DQ pin has an ``IREG_OREG`` SIOLOGIC and that no address or control pin has an I/O register.

.. list-table:: SRAM ports of ``nic_core``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``sram_addr[2:0][19:0]``, ``sram_cen_n[2:0]``, ``sram_ce_n[2:0]``, ``sram_we_n[2:0]``, ``sram_adv_ld[2:0]``, ``sram_oe_n[2:0]``, ``sram_dq_oe[2:0]``
     - to the pins
     - three copies, index 0 to 2 for copies a to c; the value given in one ``clk_sram`` cycle is on the pins after the next edge
   * - ``sram_dq_out[71:0]``
     - to the pins
     - write data, on the pins after the next edge while the voted output enable is high
   * - ``sram_dq_in[71:0]``
     - from the pins
     - DQ sampled at the last ``clk_sram`` edge

The SRAM clock phase is set by the budget below. The figures marked assumed are not measured, and the routed figure is from the run recorded in ``runs/top``. At the SRAM, the clock edge that samples a command comes φ + t_clk after the ``clk_sram`` edge that launched it, where φ is the CLKOS3 delay and t_clk the clock-to-pad time of the clock pin.

.. list-table:: SRAM clock budget (ns)
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - period T
     - 8.33
     - 120 MHz
   * - clock pin, ODDRX1F to pad, t_clk
     - 4.0
     - assumed
   * - DQ out, I/O register to pad
     - 3.5 to 4.5
     - assumed
   * - address, control and DQ enable, register to I/O buffer
     - up to 5.2
     - routed, seeds 1 to 4 in ``runs/top`` (voter to buffer input)
   * - address and control, output buffer
     - 1.0 to 1.6
     - assumed
   * - address and control at the pad, t_addr
     - 2.0 to 6.8
     - sum, 2.0 assumed as the shortest
   * - SRAM setup and hold
     - 1.5 and 0.5
     - assumed
   * - SRAM clock to data, data hold after clock
     - 3.0 and 1.0
     - assumed
   * - board flight time, each way
     - 0.5
     - assumed

Command setup at the SRAM needs φ + t_clk − t_addr,max ≥ 1.5, so φ ≥ 4.3 ns. Command hold needs T + t_addr,min − φ − t_clk ≥ 0.5, so φ ≤ 5.8 ns. Write data from the DQ registers allows 2.0 ≤ φ ≤ 7.3 ns. φ is set to 3.625 VCO periods = 5.03 ns (217.5°), near the middle of the command window. The SRAM then drives the read data of a command launched at ``clk_sram`` edge k between 18.9 and 20.9 ns after edge k and holds it until 27.2 ns. With 1.0 ns (assumed) from the pad to the DQ input register, it is captured at edge k + 3 with about 3 ns of setup and hold margin. The command window is only 1.5 ns wide and depends on the routed address delay, so the budget must be repeated with the placed SRAM controller.

Register port and management
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SPI SCK, CS_N and MOSI enter ``nic_core`` unregistered and are sampled in the core domain by each copy of the register port, so that every copy synchronizes its own sample and no shared input register can forge an SCK edge. MISO, MDC, the MDIO output enable and data and the PHY resets come from ``nic_core``. MDIO is driven low or released, and the board pulls it up.
