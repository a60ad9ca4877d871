The chip top level (verify_top) holds the PLL, the reset logic, the verify
core, the host interface, the SDRAM controller with its I/O registers and the
trace capture. Its ports are the board pins of table 1.1. The clocks are those
of section 2 of the specification, and the pin timing follows section 12 of
the specification.

Pins
----

Table 1.1 lists the pins, their sites, banks and I/O standards. Banks 6 and 7
run at 2.5 V and banks 1, 2 and 3 at 3.3 V. Outputs use 8 mA, and the RGMII
and SDRAM outputs use fast slew. Bus sites are given from bit 0 upward.

.. table:: Table 1.1 Pins

   ===============  ===  ====  ========  ===============================================================
   Pin              Dir  Bank  Standard  Sites
   ===============  ===  ====  ========  ===============================================================
   clk_ref          in   1     LVCMOS33  A19, GPLL input
   button_n         in   1     LVCMOS33  A18, pull-up
   led[3:0]         out  1     LVCMOS33  B19 A17 B18 A16
   rgmii_rxc        in   6     LVCMOS25  H2, PCLK input
   rgmii_rx_ctl     in   6     LVCMOS25  G2
   rgmii_rxd[3:0]   in   6     LVCMOS25  F1 G1 J5 K3
   mdc              out  6     LVCMOS25  K2
   mdio             io   6     LVCMOS25  J1, pull-up
   phy_reset_n      out  6     LVCMOS25  H1
   rgmii_txc        out  7     LVCMOS25  F2
   rgmii_tx_ctl     out  7     LVCMOS25  E2
   rgmii_txd[3:0]   out  7     LVCMOS25  G3 F3 H3 G5
   sdram_clk        out  2     LVCMOS33  C20
   sdram_cke        out  2     LVCMOS33  D19
   sdram_cs_n       out  2     LVCMOS33  D20
   sdram_ras_n      out  2     LVCMOS33  E19
   sdram_cas_n      out  2     LVCMOS33  E20
   sdram_we_n       out  2     LVCMOS33  F19
   sdram_ba[1:0]    out  2     LVCMOS33  F20 G20
   sdram_a[7:0]     out  2     LVCMOS33  G19 H20 J18 K18 J19 K19 J20 K20
   sdram_a[12:8]    out  3     LVCMOS33  N20 P19 P18 P20 R20
   sdram_dqm[1:0]   out  2     LVCMOS33  K16 K17
   sdram_dqm[3:2]   out  3     LVCMOS33  T16 N19
   sdram_dq[15:0]   io   2     LVCMOS33  C18 D17 E16 F16 D18 E17 E18 F18 F17 G18 G16 H16 H18 H17 J17 J16
   sdram_dq[31:16]  io   3     LVCMOS33  L20 M20 L19 M19 L16 L17 L18 M18 N16 M17 N18 P17 N17 P16 R16 R17
   ===============  ===  ====  ========  ===============================================================

Every SDRAM pin is registered in its I/O cell on clk_sys, and sdram_clk is
clk_sdram through an ODDRX1F. The RGMII pins use the DDR cells of the host
interface.

LEDs
----

The LEDs are driven high when lit, from clk_sys registers. Table 1.2 gives
their meaning.

.. table:: Table 1.2 LEDs

   ======  ==================================================================================
   LED     Lit while
   ======  ==================================================================================
   led[0]  the PLL is locked and the chip reset has ended
   led[1]  the PHY link is up (host interface link_up, section 10.3 of the specification)
   led[2]  the core was busy within the last 2^20 core cycles (21 ms)
   led[3]  a trace record has been dropped in the current window (since the chip reset or the
           last run restart)
   ======  ==================================================================================

Resets
------

The chip reset is asserted while button_n is low or the PLL is unlocked and
is released 2^16 clk_ref cycles (2.6 ms) after both have cleared. Each domain
reset is asserted at once and released by a two-flop synchronizer on its own
clock. Table 1.3 gives the domain resets.

.. table:: Table 1.3 Domain resets

   ===========  ========  ===========================================  ==========================================
   Reset        Clock     Asserted by                                  Resets
   ===========  ========  ===========================================  ==========================================
   rst_sys_n    clk_sys   chip reset                                   host interface sys logic, SDRAM
                                                                       controller, trace writer, FIFO read side
   rst_core_n   clk_core  chip reset, SYS_CONTROL.CORE_RESET           verify core, host interface core side
   rst_trace_n  clk_core  chip reset                                   trace capture, FIFO write side,
                                                                       core activity LED
   rst_rx_n     clk_rx    chip reset                                   host interface receive side, which adds
                                                                       its receive clock monitor
   ===========  ========  ===========================================  ==========================================

The trace capture keeps its own reset, so the core reset alone leaves the
trace FIFO, the records in it and the timestamp untouched. Both sides of the
trace FIFO are reset only by the chip reset, so neither side is released
before the other has been emptied.

Registers
---------

The register window of the host interface reaches the core register file at
0x1000 to 0x103F. Link word address 0x1000 + n reaches core byte address 4n,
so FAULT_ARM (core byte address 0x24) is at 0x1009. Accesses from 0x1040 to
0x1FFF are not passed to the core and complete with an error, like an address
that the register file does not decode. The trace is read through
TRACE_ADDRESS, TRACE_DATA and TRACE_WRITE of the host interface, or up to 256
words at a time by TRACE_READ frames (section 10 of the specification).
TRACE_WRITE bits 22:0 hold the trace write pointer in words. Words below it
have been written, 4 per record in the layouts of tables 9.3 and 16.2 of the
specification, from the window start record at word 0. Bit 31 (REGION_FULL)
is set when every word of the region has been written, and bits 22:0 then
hold 4 x TRACE_RECORDS modulo 2^23 (0 on the board).

Parameters
----------

Table 1.4 lists the parameters of verify_top with their board values. Tests
shorten the waits.

.. table:: Table 1.4 Parameters

   ===================  ===========  ===============================================
   Parameter            Board        Meaning
   ===================  ===========  ===============================================
   BUILD_ID             RTL key      64 bits, BUILD_ID_LOW and BUILD_ID_HIGH and the
                                     window start record; 0 where not set
   RING_BYTES           2^25         result ring size, passed to the host interface
   MDC_HALF             32           host interface, table 3.7
   MDIO_POLL_CYCLES     125,000      host interface
   PHY_RESET_CYCLES     1,250,000    host interface
   RX_LOST_CYCLES       32           host interface
   RX_RELEASE_CYCLES    1,024        host interface
   SDRAM_INIT_CYCLES    25,000       clk_sys cycles of SDRAM power-up wait
   TRACE_FLUSH_CYCLES   4,096        clk_sys cycles a trace record may wait
   TRACE_RECORDS        2^21         records in the trace region, a multiple of 128
   RESET_HOLD_BITS      16           chip reset held 2^n clk_ref cycles
   LED_HOLD_BITS        20           core activity shown for 2^n core cycles
   SDRAM_LINK_STAGES    1            register stages of each SDRAM link
   ===================  ===========  ===============================================
