Memory map
----------

The SDRAM is a 32-bit SDR device of 4 banks, 8192 rows and 512 columns
(64 MB), run at 125 MHz on clk_sys with CAS latency 3 and burst length 1.
Table 11.1 gives its map.

.. table:: Table 11.1 SDRAM map

   ======================  =========  =========================================
   Byte address            Size       Contents
   ======================  =========  =========================================
   0x0000000 - 0x1FFFFFF   32 MB      result ring
   0x2000000 - 0x3FFFFFF   32 MB      trace region
   ======================  =========  =========================================

Result stream offset o is held at ring address o mod RING_BYTES. RING_BYTES is
2^25 on the board, and is a synthesis parameter so that tests can fill a
small ring. The ring write pointer moves only when a whole record has been
written, and returns to the record's start on res_abort. Trace records are
written in order from the start of the trace region and stop at its end.

A 24-bit word address splits into column (bits 8:0), bank (bits 10:9) and
row (bits 23:11). Each 2 KB block of the address space is therefore one row
of one bank, and consecutive blocks rotate over the four banks.

Clients
-------

The controller serves four clients, the ring writer, the ring reader for
transmit, the trace writer and the trace reader behind the register window
and TRACE_READ (section 10).
Clients are served by fixed priority in that order, so the trace reader has
the lowest priority.

Client port
-----------

Every client uses the same port on clk_sys, given in table 11.2. The
controller has one such port per client, and each client sees one at the
client end of its link (section 11.4). A command moves 1 to 64 consecutive
32-bit words and does not cross a 2 KB row. A write client presents its
words after the command is taken. A read client must have room for all the
words of a command when it issues it, because read data cannot be held back.

.. table:: Table 11.2 SDRAM client port

   ===============  ===  =====  ==============================================
   Signal           Dir  Width  Description
   ===============  ===  =====  ==============================================
   command_valid    in   1      command presented
   command_ready    out  1      command taken
   command_write    in   1      1 write, 0 read
   command_address  in   24     32-bit word address
   command_words    in   7      words to move, 1 to 64
   write_valid      in   1      write word presented
   write_ready      out  1      write word taken
   write_data       in   32     write word
   read_valid       out  1      read word, in order
   read_data        out  32     read word, shared by the read clients
   ===============  ===  =====  ==============================================

The controller takes one command at a time and issues all its column
commands before it takes the next, and read words return in the order of
their column commands. Commands therefore complete in the order the
controller takes them.
At the controller, command_ready is high for one cycle, only while the
controller is idle and no refresh is due, and only for the highest-priority
client with command_valid high. It depends on command_valid in the same
cycle.

write_ready is high in every cycle of the command's column phase in which the
device can take a word. A word is written in each cycle with write_valid and
write_ready both high. A gap in write_valid lengthens the command by a cycle
and delays a due refresh by as much, so a write client must present its words
without waiting for any other port.

The first read word of a command leaves the controller at least 10 cycles
after command_ready and the others follow in consecutive cycles. Read data
pass through the I/O-cell input registers and one fabric register, 7 cycles
after the column command is decided, and read_valid is high only for the
client that issued the command. Table 11.3 gives the cycles of a command
from the cycle in which the controller takes it.

.. table:: Table 11.3 Command cycles at 125 MHz

   ======================================  ==========  ==================
   Case                                    Cycles      First column cycle
   ======================================  ==========  ==================
   Row open in the bank                    n + 3       3
   Bank closed                             n + 4       4
   Other row open (precharge first)        n + 6       6
   Write after a read, extra               up to 2
   Precharge within tRAS, extra            up to 1
   ======================================  ==========  ==================

Client links
------------

The controller is placed by its pins in banks 2 and 3, and the host
interface by its pins in banks 6 and 7, across the die. Every client
therefore reaches the controller through a link whose signals leave a flop
and land in a flop, with SDRAM_LINK_STAGES (1 on the board) register stages
between. The client end (sdram_client_port) sits beside the client and
offers the port of table 11.2. The controller end (sdram_controller_port)
sits beside the controller and holds a queue of 2 commands and a queue of 16
write words. The read words of the controller pass the same number of
stages and land in a register of each read client's end. Table 11.4 gives the
link signals.

.. table:: Table 11.4 SDRAM link signals

   ===================  ==========  =====  =======================================
   Signal               Direction   Width  Description
   ===================  ==========  =====  =======================================
   link_command_valid   to memory   1      command taken at the client end
   link_command         to memory   32     write (bit 31), words (30:24), address
   link_write_valid     to memory   1      write word taken at the client end
   link_write_data      to memory   32     write word
   link_command_credit  to client   1      a command left the controller's queue
   link_write_credit    to client   1      a word left the controller's queue
   link_read_valid      to client   1      read word, one per read client
   link_read_data       to client   32     read word, shared by the read clients
   ===================  ==========  =====  =======================================

The client end counts credits, 2 for commands and 16 for words, and returns
command_ready and write_ready while it holds one. It spends a credit on every
command and word it takes, and gets it back when the controller takes that
entry from its queue. The queues therefore never overflow, whatever the
number of stages, and the stages change only the latencies of table 11.5,
where S is SDRAM_LINK_STAGES. A word credit is spent again after 6 + 2S
cycles, so 16 credits keep a write at one word a cycle for S up to 5.

.. table:: Table 11.5 Link latencies in clk_sys cycles

   =============================================================  ==========  =====
   From the cycle a command or word is taken at the client end    Cycles      S = 1
   =============================================================  ==========  =====
   command or word in the controller's queue                      3 + S       4
   its credit usable again at the client end, at the earliest     6 + 2S      8
   first read word at the client end, at the earliest             14 + 2S     16
   =============================================================  ==========  =====

Every link has the same number of stages, and a write client sends its
command before its words. A write's command therefore reaches the
controller's queue before any command that a client issues after the write's
last word has been taken at its client end. The ring writer and the trace
writer are served ahead of the ring reader and the trace reader, and the
controller finishes a command before it takes the next, so such a read
returns the written data. The ring reader and the trace reader rely on this.

Device timing
-------------

The controller keeps one row open per bank until a command needs another row
of that bank or a refresh is due. Table 11.6 gives the device figures it
meets. They are generic figures for a 133 MHz SDR device and are assumed,
because no device is named.

.. table:: Table 11.6 Device timing, assumed figures

   ==========  ================  ===========  ===========================================
   Parameter   Device figure     Cycles used  Rule in the controller
   ==========  ================  ===========  ===========================================
   tRCD        15 ns             2            activate to read or write
   tRP         15 ns             2            precharge to activate or refresh
   tRAS        42 ns             6            activate to precharge
   tRC         60 ns             8            activate to activate, tRAS + tRP
   tRRD        15 ns             2            met, an activation and its column
                                              commands precede the next
   tWR         15 ns             2            last write to precharge
   tRFC        70 ns             9            refresh to any command
   tMRD        2 cycles          2            mode register to any command
   tREFI       7.8125 us         960          8192 refreshes in 64 ms
   power-up    100 us            25,000       CKE high and NOP before the first
                                              command (200 us)
   CAS         3                 3            mode register
   read-write  ..                5            read to the next write, data bus
                                              turnaround
   ==========  ================  ===========  ===========================================

At start the controller raises CKE, waits INIT_CYCLES (25,000), precharges
all banks, gives eight refreshes and writes the mode register (burst length
1, sequential, CAS latency 3, burst writes). DQM is high until then and low
afterwards, because every client writes whole words and a read needs DQM low
two cycles before its data.

The bank and address pins change with every command. Within a command's
column phase they also carry its bank and next column in the NOP cycles
between column commands (a write word that comes late, or the wait for the
read to write spacing), where the device ignores them. The data pins are
driven only with a WRITE.

A refresh falls due every 960 cycles (7.68 us). It waits for the command in
progress, precharges all banks and refreshes, so a refresh is delayed by at
most 70 cycles plus any write gaps. The average interval stays 960 cycles and
8192 refreshes take 62.9 ms.

Efficiency
----------

Table 11.7 gives the share of the 125 MHz cycles that the client rates need,
with every command counted as a row miss of n + 6 cycles and each refresh as
14 cycles.

.. table:: Table 11.7 SDRAM cycle budget

   ====================  ========  =========  ================  ===============
   Client                Rate      Words per  Commands per      Cycles per
                                   command    second            second
   ====================  ========  =========  ================  ===============
   ring writer           118 MB/s  64         460,900           32.3 M
   ring reader           118 MB/s  64         460,900           32.3 M
   trace writer          50 MB/s   64         195,300           13.7 M
   trace reader          1 MB/s    1          250,000           1.8 M
   refresh                                    130,200           1.8 M
   total                 287 MB/s                               81.9 M (65.5%)
   ====================  ========  =========  ================  ===============

The trace reader's words leave in TRACE_DATA and REG_RESPONSE frames on the
transmit line, which it shares with the ring reader, so trace reads take the
ring reader's place on the line. Counted per byte time on the line with its
gap, a TRACE_DATA frame of 256 words read from a multiple of 64 needs 280
cycles for 1,078 byte times (0.260), a RESULT_DATA frame of 1,484 bytes in
the 64-word commands of table 11.7 needs 406 cycles for 1,538 (0.264), and a
register window read 7 cycles for 84 (0.083). The ring reader's row therefore
covers the trace reader as well. The trace reader's own row is kept as a
margin, which also covers a TRACE_READ of 256 words from any other word
(five commands, 0.265).

The clients need 65.5% of the cycles, which is 327 MB/s of bus time against
the 350 MB/s (70% of 500 MB/s) allowed. Shorter commands cost more, so the
budget holds while the streaming clients move 64 words per command at their
full rates. At lower rates they may move fewer words per command. In the
controller's unit bench (make top-sdram-sim) the three streaming clients
issuing 64-word commands back to back, refresh included, moved 462 MB/s.

Trace writing
-------------

Trace records cross from clk_core to clk_sys in a dual-clock FIFO of 1024
records (8 EBR). The trace writer writes whole records, 16 at a time when 16
are waiting, or all that are waiting once the oldest has waited 4096 clk_sys
cycles (32.8 us). A command never crosses a row, so it may carry fewer than
16 records. The trace write pointer (TRACE_WRITE) counts words from the start
of the trace region and moves at the end of each command. Once the last word
of the region is written, TRACE_WRITE.REGION_FULL is set and the writer
discards records until a window start record, which it writes at word 0
(section 16). While a run restart waits, the writer takes each record as it
arrives, in a command of its own.

Trace capture never holds the core. Its holding places, their order and the
records-dropped record are given in section 16. The timestamp counts
clk_core cycles from the window start, at the release of the chip reset or
at a run restart, and is not cleared by the core reset alone.

Bus turnaround
--------------

The FPGA and the device share DQ, and the controller turns the bus round by
the spacing of its column commands alone. The FPGA's DQ output enable leaves
a release register in the I/O cell of each data pin on the same clk_sys edge
as the command pins, so a WRITE and its data reach the pins together and the
FPGA releases DQ one clock after the last WRITE. A read command is taken in
the cycle after the last WRITE at the earliest, and its first column cycle
follows table 11.3. The controller therefore puts a READ 4 clocks after a
WRITE when the row is open in its bank, 5 when the bank is closed and 7 when
another row of the bank is open. A refresh that falls due during the write
adds the precharge after tWR, tRP, the refresh and tRFC, and leaves the bank
closed, which gives 18 clocks. A WRITE follows a READ by READ_TO_WRITE (5)
clocks.

The least spacing follows from CAS latency 3, tLZ, tHZ and the I/O registers
at 125 MHz, with the figures and notation of the SDRAM budget in section 12.
The FPGA has released DQ by T + tCO(max) after the edge of the last WRITE.
For a READ s clocks after that WRITE, the device drives DQ from tLZ after
its clock edge two clocks after the READ, no earlier than
(s + 2)T + φ + tCO(min) + t_board + tLZ. The bus is then idle for
(s + 1)T + φ + tCO(min) + t_board + tLZ - tCO(max) = (s + 1)T + 4.6 ns,
which is positive for every s, so a READ may follow a WRITE in the next
clock (20.6 ns, table 12.2). In the other direction the device releases DQ
by 3T + φ + tCO(max) + t_board + tHZ = 37.8 ns after a READ and the FPGA
drives from sT + tCO(min), which needs s of at least 5 (4.2 ns at s = 5,
3.8 ns short at s = 4).

Table 11.8 gives the idle time of DQ at each of the controller's shortest
spacings, by calculation and in the two testbenches that check it. The unit
bench (make top-sdram-sim) drives the client ports directly, issues each case
at its shortest spacing and fails on any other spacing. Its pin cells have a
fixed tCO of 3.0 ns and no pin spread, so its idle times lie 1.9 ns (READ)
and 0.9 ns (WRITE) above the calculation. The chip bench runs at the slow
corner of section 12, and its sdram_turnaround test must see a ring READ 4
clocks after a ring WRITE. Both fail on any clock in which the FPGA and the
device drive DQ together.

.. table:: Table 11.8 DQ idle time at the shortest spacing

   ================================  ======  ===========  ==========  ==========
   Case                              Clocks  Calculated   Unit bench  Chip bench
   ================================  ======  ===========  ==========  ==========
   READ after WRITE, row open        4       44.6 ns      46.5 ns     45.9 ns
   READ after WRITE, bank closed     5       52.6 ns      54.5 ns     not seen
   READ after WRITE, other row       7       68.6 ns      70.5 ns     not seen
   READ after WRITE, refresh         18      156.6 ns     158.5 ns    not seen
   WRITE after READ                  5       4.2 ns       5.1 ns      4.5 ns
   ring READ after trace WRITE       4       44.6 ns      46.5 ns     not seen
   ================================  ======  ===========  ==========  ==========

The chip bench figures are least values over a whole test, so only the
shortest case of each direction shows in them. In the chip bench the host
cannot force a ring READ 4 clocks after a trace WRITE. The ring reader
fetches a record as soon as its last word is written and the trace writer
yields to it, so a trace WRITE is mostly followed by a ring WRITE, and a
ring READ meets the end of a trace WRITE only by chance. The chip bench
therefore reports the least spacing of a ring READ after a trace WRITE but
does not require it. The unit bench reaches the case on purpose. The ring
reader outranks the trace writer, so the bench presents the ring READ once
the controller has taken the trace WRITE, and the READ follows the write's
last word at the shortest spacing, with the row open in its bank. The
figures are from runs/sdram-turnaround, commit f15c4ce, and those of the
trace case from commit 17f5a36.
