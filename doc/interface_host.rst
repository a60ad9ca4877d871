The host interface (hif) connects a gigabit PHY over RGMII to the core and to
the SDRAM. Its receive MAC runs on clk_rx, the PHY's receive clock. Frames
cross to clk_sys in a dual-clock FIFO, where the job protocol assembles jobs
into two 4 KB buffers that the core reads on clk_core. Result records cross
from clk_core in a second dual-clock FIFO and are written into the SDRAM
ring. The transmit side reads the ring and sends it to the host, together
with register responses and status frames, through a MAC on clk_sys. The
protocol is given in section 10 of the specification and is not repeated
here.

Pins
----

Table 3.1 lists the pins. All are in banks 6 and 7 at 2.5 V (LVCMOS25), and
RGMII_RXC is placed on a PCLK pin.

.. table:: Table 3.1 Host interface pins

   ==============  ===  =================================================================
   Pin             Dir  Description
   ==============  ===  =================================================================
   rgmii_rxc       in   receive clock from the PHY, clk_rx
   rgmii_rxd[3:0]  in   receive data, captured by IDDRX1F on both edges of RGMII_RXC
   rgmii_rx_ctl    in   RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
   rgmii_txc       out  transmit clock, clk_tx90 through ODDRX1F
   rgmii_txd[3:0]  out  transmit data from ODDRX1F on clk_sys
   rgmii_tx_ctl    out  TX_EN on both halves, TX_ER is never asserted
   phy_mdc         out  management clock, clk_sys / 64 (1.95 MHz)
   phy_mdio        io   management data, released between reads
   phy_reset_n     out  PHY reset, low for 10 ms after the sys reset
   ==============  ===  =================================================================

Bits 3:0 of each byte travel on the rising clock edge and bits 7:4 on the
falling edge, in both directions. Receive data are expected centred on the
RXC edges, as a PHY with its internal receive delay enabled delivers them.
Transmit data change on clk_sys edges and TXC, from clk_tx90, rises 2 ns
later, in the middle of the data eye.

Frames on the line
------------------

Table 3.2 gives a frame as it appears on the pins. The board sends a preamble
of seven 0x55 bytes and 0xD5, pads its frames to 60 bytes before the FCS and
keeps at least 12 idle byte times between frames. It receives a frame after
any number of 0x55 bytes followed by 0xD5. The FCS is the Ethernet CRC-32,
sent least significant byte first.

.. table:: Table 3.2 Frame bytes after the SFD

   ===========  ========  ======================================================
   Bytes        Field     Content
   ===========  ========  ======================================================
   0 to 5       dest      board: SYS_MAC or broadcast; host: the reply address
   6 to 11      source    sender's address
   12, 13       type      0x88B5
   14 to 29     header    protocol header, table 10.1 of the specification
   30 onward    payload   job bytes or result stream bytes
   last 4       FCS       CRC-32 over dest to the end of the padding
   ===========  ========  ======================================================

Registers
---------

Table 3.3 lists the sys registers. Every register is 32 bits wide and has a
word address. Addresses 0x1000 to 0x1FFF reach the core register file.

.. table:: Table 3.3 Sys registers

   =======  ==================  ======  ===========  =================================================
   Address  Name                Access  Reset        Content
   =======  ==================  ======  ===========  =================================================
   0x0000   SYS_ID              R       0x54560100   identification
   0x0001   SYS_CONTROL         RW      0            bit 0 CORE_RESET, holds the core in reset;
                                                     bit 1 RUN_RESTART, write 1 to restart the
                                                     core and the trace window, reads 1 until
                                                     the restart has ended
   0x0002   SYS_STATUS          R, W1C  0            table 3.4
   0x0003   SYS_MAC_HIGH        RW      0x00000254   bits 15:0 are address bytes 0 and 1
   0x0004   SYS_MAC_LOW         RW      0x56000001   address bytes 2 to 5
   0x0005   SYS_REPLAY_TIMEOUT  RW      125000       replay timeout in sys cycles
   0x0006   RING_WRITE          R       0            committed write offset of the result stream
   0x0007   RING_ACK            R       0            oldest unacknowledged offset
   0x0008   RING_SEND           R       0            next offset to send
   0x0009   JOB_SEQUENCE        R       0            bits 15:0 last accepted, 31:16 credit limit
   0x000A   DROPPED_FRAMES      R       0            frames with a bad FCS, another EtherType, a
                                                     short header or payload, an unknown type, or
                                                     a TRACE_READ word count outside 1 to 256
   0x000B   DUPLICATE_CHUNKS    R       0            chunks discarded as duplicates
   0x000C   DROPPED_CHUNKS      R       0            chunks that dropped or failed a job
   0x000D   TRACE_ADDRESS       RW      0            bits 22:0, word in the trace region
   0x000E   TRACE_DATA          R       none         trace word at TRACE_ADDRESS, which then
                                                     advances by one word
   0x000F   TRACE_WRITE         R       none         bits 22:0 trace write pointer (word),
                                                     bit 31 REGION_FULL, the writer reached the
                                                     end of the region
   0x0010   RX_CLOCK_LOSSES     R       0            times the receive clock was lost
   0x0011   BUILD_ID_LOW        R       BUILD_ID     BUILD_ID bits 31:0
   0x0012   BUILD_ID_HIGH       R       BUILD_ID     BUILD_ID bits 63:32
   0x0013   SYS_RUN             R       0            bits 7:0 run number, counts run restarts
   =======  ==================  ======  ===========  =================================================

BUILD_ID identifies the RTL of the image (section 16 of the specification).
The counters wrap at 2^32. The read data of a REG_WRITE response is the
register's value before the write. Table 3.4 gives SYS_STATUS, which also fills bytes
12 to 15 of every STATUS and RESULT_DATA frame.

.. table:: Table 3.4 SYS_STATUS

   ===  ================  ===================================================
   Bit  Name              Meaning
   ===  ================  ===================================================
   0    LINK              PHY link bit from the last management read
   1    RX_CLOCK_LOST     RXC stopped since the bit was cleared, write 1 to clear
   2    CORE_IN_RESET     the core, or the sys to core handshakes, are in reset
   3    RX_RUNNING        the rx domain is out of reset
   ===  ================  ===================================================

Core ports
----------

Table 3.5 lists the ports between the host interface and the core. The job and
result ports are on clk_core and transfer a word in every cycle with valid
and ready both high. The register port is on clk_core with csr_phase, which
is high in the core cycles that end with a csr_clk edge.

.. table:: Table 3.5 Core ports

   ==================  ===  =====  ==========================================================
   Signal              Dir  Width  Description
   ==================  ===  =====  ==========================================================
   job_valid           out  1      job word presented
   job_ready           in   1      job word taken
   job_data            out  64     header (length in bits 12:0, identifier in 47:16, ZLIB in
                                   48, other bits zero), then ceil(n/8) data words, byte 0 in
                                   bits 7:0
   res_valid           in   1      result word presented
   res_ready           out  1      result word taken, low while the core side is in reset
   res_data            in   64     result record word
   res_last            in   1      last word of a record
   res_abort           in   1      with res_last, the record is void
   csr_phase           in   1      core divider phase
   csr_request         out  1      register access, high for one csr_clk cycle
   csr_write           out  1      1 write, 0 read
   csr_address         out  12     word address in the register file
   csr_write_data      out  32     write data
   csr_read_data       in   32     read data, registered by the register file
   csr_error           in   1      address not in the register file
   core_reset_request  out  1      CORE_RESET or a run restart, to the core hold flop (clk_sys)
   ==================  ===  =====  ==========================================================

The bridge changes csr_request and its fields only at csr_clk edges. The
register file samples the request at the csr_clk edge at which csr_request is
high, and registers csr_read_data and csr_error at that edge. The bridge
samples them at the following csr_clk edge. Between the last word of one
job and the header of the next, the job port is idle for the round trip of
the job handshake, a few core cycles.

The sys registers execute a request in the second sys cycle after they latch
it, and take a core answer one sys cycle after the synchronized
acknowledgement matches the request. The sequence compare, the address page
test and the acknowledgement compare each end in a flop of their own, so
that the decisions that follow stay within four LUT levels at 125 MHz. The
host sees only the longer response time, two sys cycles for a core register
and one for the others.

SDRAM clients and trace
-----------------------

The host interface drives clients 0 (ring writer), 1 (ring reader) and 3
(trace reader) of the SDRAM controller with the port of table 11.2 of the
specification. It holds the client ends of their links (section 11.4 of the
specification), so its ports toward the controller are the link signals of
table 11.4 of the specification, each driven by a flop or taken into one.
Client 0 only writes, clients 1 and 3 only read, and a read-only client has
no write data signals. The ring writer presents its write words from
registers and never withdraws one, also when the core resets in the middle
of a command, in which case the rest of the command is written with zero
words beyond the write pointer. A read command is issued only with room for
all its words.

The ring reader reads only committed bytes, so it relies on the controller
executing commands in the order it takes them, as a read taken after a
write's last word has been taken must return the written data. The trace
reader serves TRACE_DATA register reads, with one-word reads at byte address
0x2000000 plus four times TRACE_ADDRESS, and TRACE_READ frames, with reads of
up to 64 words that end at 64-word boundaries. It holds the words of a
TRACE_READ in a buffer of 256 words (one DP16KD), which is also the payload
of the stored response, so every command has room for its words when it is
issued.

The trace writer supplies trace_write_pointer[22:0], trace_region_full and
the one-cycle trace_restart_done on clk_sys. They are registered on arrival,
and the first two are shown in TRACE_WRITE a cycle later, without a
crossing. The sys registers drive trace_restart_waiting to the trace writer
on clk_sys, and trace_restart_toggle and run_number[7:0] to trace capture
on clk_core (section 16 of the specification).

A write of 1 to SYS_CONTROL.RUN_RESTART, with no run restart in progress,
counts SYS_RUN up by one, raises trace_restart_waiting and the core reset
request, and moves trace_restart_toggle a cycle later. trace_restart_done
drops trace_restart_waiting, and the core reset request a cycle after that
unless CORE_RESET is set. RUN_RESTART reads trace_restart_waiting and
CORE_RESET the bit last written. The core reset request is a flop, set from
both, one sys cycle after the write.

The link_up output carries the PHY link bit of the last management read
(SYS_STATUS.LINK) on clk_sys. It is low from the sys reset until the first
read finds the link up.

Resets
------

Table 3.6 gives what each reset does to the host interface.

.. table:: Table 3.6 Resets in the host interface

   ===========================  ===========================================================
   Reset                        Effect
   ===========================  ===========================================================
   sys (with every domain)      everything, including the stored register response
   rx (RXC lost, rst_rx_n)      receive MAC and both sides of the receive FIFO, partial
                                frame and partial job dropped, RX_CLOCK_LOST set, replay
                                when RXC returns
   core (rst_core_n, from       job port and register bridge core side, both sides of the
   CORE_RESET or RUN_RESTART)   result FIFO, the sys ends of the job and register
                                handshakes, a partial record in the ring writer, the
                                reservations of jobs held in the core
   ===========================  ===========================================================

The receive clock monitor declares RXC lost after 32 sys cycles without an
edge of the rx toggle (which changes every 8 rx cycles), and releases the rx
reset after the toggle has been seen for 1,024 sys cycles. The sys logic sees
the rx and core resets through two-flop synchronizers, so it is cleared two
sys cycles after the reset is asserted and released two cycles after the
reset source clears.

Ordering
--------

Where two requests meet on one resource of the host interface, table 4.1
gives the outcome.

Parameters
----------

Table 3.7 lists the parameters of the hif module, with the values used on the
board.

.. table:: Table 3.7 Parameters

   =================  ===========  ================================================
   Parameter          Board        Meaning
   =================  ===========  ================================================
   RING_BYTES         2^25         ring size, a power of two of at least 8 KB
   MDC_HALF           32           sys cycles in half an MDC period
   MDIO_POLL_CYCLES   125,000      sys cycles from the end of one link read to the
                                   start of the next
   PHY_RESET_CYCLES   1,250,000    sys cycles of PHY reset after the sys reset
   RX_LOST_CYCLES     32           sys cycles without an rx toggle edge
   RX_RELEASE_CYCLES  1,024        sys cycles of toggle before the rx reset ends
   =================  ===========  ================================================

The MDIO reads address PHY 1, an assumed board strap.
