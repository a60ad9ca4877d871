Every SDRAM and RGMII signal is registered in its I/O cell, so the timing at
the pins follows from I/O-cell figures, board delays and the external
device's figures, and does not change from one place-and-route run to the
next. nextpnr does not time pad paths, so the budgets below are calculated.
The SDRAM registers are OFS1P3DX and IFS1P3DX cells, with a BB buffer on each
data pin whose output and drive registers sit in the same IOLOGIC. Inferred
flops carrying syn_useioff are not enough, because synthesis merges flops
that share an input (the four DQM bits, the 32 drive enables) and a merged
flop cannot be packed into more than one pin. The packing check
(make top-sdram-pack) shows that all 57 SDRAM pins use their IOLOGIC.

Figures
-------

Table 12.1 lists the figures used. Figures marked A are assumed. The ECP5
figures are those of the ECP5 family data sheet (external switching
characteristics, speed grade 8) and the ECP5 high-speed I/O technical note
(centred receive interface), reduced to the I/O cell, and are marked assumed
because they were not checked against the current revision. No SDRAM or PHY
device is named, so their figures are generic and assumed.

.. table:: Table 12.1 Figures used in the I/O budgets

   ===================  =============================================  ===========  ======
   Symbol               Meaning                                        Value        Source
   ===================  =============================================  ===========  ======
   tCO                  output register or ODDRX1F, clock at the I/O   2.0-3.4 ns   A
                        cell to pad, 8 mA fast slew
   s_out                output-to-output skew within one interface     0.3 ns       A
   s_pll                skew between two PLL outputs at the I/O cells  0.2 ns       A
   s_board              trace length mismatch within one interface     0.1 ns       A
   t_board              SDRAM trace delay, each way                    0.5 ns       A
   tSU_in, tH_in        SDRAM input register aperture at the pad       0.5, 1.0 ns  A
   tSU_rx, tH_rx        IDDRX1F on a PCLK clock, centred data, at the  0.6, 0.6 ns  A
                        pins
   t_dcd                ODDRX1F duty-cycle distortion                  0.2 ns       A
   step                 PLL phase step, 1/8 of a 500 MHz VCO period    0.25 ns      PLL
   tIS, tIH             SDRAM command and data setup, hold             1.5, 0.8 ns  A
   tAC, tOH             SDRAM access time at CAS 3, output hold        5.4, 2.5 ns  A
   tHZ, tLZ             SDRAM output to high impedance, to driven      5.4, 1.0 ns  A
   t_rx                 PHY receive data valid before and after RXC,   1.2 ns       A
                        internal delay on
   tSU_phy, tH_phy      PHY transmit setup and hold at its pins,       1.0, 1.0 ns  A
                        no internal delay
   ===================  =============================================  ===========  ======

SDRAM
-----

Times are measured from the clk_sys edge at the I/O cells that launches a
command (t = 0). T is 8 ns, and φ is the delay of clk_sdram after clk_sys.
The device clock leaves through an ODDRX1F like the command pins leave their
output registers, so their clock-to-pad delays track. The tracking error is
s = s_out + s_pll + s_board = 0.6 ns.

Commands, addresses, DQM and write data reach the device between
t_board + tCO and T + t_board + tCO, and the device samples them at
φ + t_board + tCO. The setup and hold margins are:

* setup: φ - s - tIS = φ - 2.1 ns
* hold: T - φ - s - tIH = 6.6 ns - φ

so the command path allows φ from 2.1 ns to 6.6 ns.

A read is captured by the I/O-cell input registers at the fourth clk_sys edge
after its command (4T = 32 ns). The device drives the word after its clock
edge two cycles after the command and holds it past the edge three cycles
after, so the word is valid at the FPGA pads from
2T + φ + tCO(max) + 2 t_board + tAC = φ + 25.8 ns to
3T + φ + tCO(min) + 2 t_board + tOH = φ + 29.5 ns. Here tCO does not track,
because the clock leaves the FPGA and the data return to it. The capture
needs the word from 4T - tSU_in = 31.5 ns to 4T + tH_in = 33.0 ns, so the
read path allows φ from 3.5 ns to 5.7 ns.

clk_sdram is CLKOS with CPHASE 4 and FPHASE 2 against CLKOP's CPHASE 2, which
is 2.25 VCO periods or 4.5 ns (202.5 degrees) after clk_sys, the 0.25 ns
step nearest the middle of the common window of 3.5 ns to 5.7 ns.

The data bus turns round without overlap. A write follows a read by at
least 5 cycles, so the FPGA drives from 5T + tCO(min) = 42.0 ns while the
device releases the bus by 3T + φ + tCO(max) + t_board + tHZ = 37.8 ns. A read
may follow a write at once, because the FPGA releases the bus by
T + tCO(max) = 11.4 ns after the write and the device drives no earlier than
3T + φ + tCO(min) + t_board + tLZ = 32.0 ns after it.

Table 12.2 gives every SDRAM check with its window for φ and its margin at
the chosen phase. Every figure in the calculations is an assumed figure of
table 12.1, and step is the only one that is not. Write data leave the same
kind of output register as the command pins, on the same clk_sys edge, so
the device's tIS and tIH give them the same window.

.. table:: Table 12.2 SDRAM margins at φ = 4.5 ns

   ===========================  ==================================  =============  ========
   Check                        Calculation                         Window for φ   Margin
   ===========================  ==================================  =============  ========
   command, address, DQM setup  φ - s - tIS                         above 2.1 ns   2.4 ns
   command, address, DQM hold   T - φ - s - tIH                     below 6.6 ns   2.1 ns
   write data setup             φ - s - tIS                         above 2.1 ns   2.4 ns
   write data hold              T - φ - s - tIH                     below 6.6 ns   2.1 ns
   read capture setup           2T - φ - tCO(max) - 2 t_board       below 5.7 ns   1.2 ns
                                - tAC - tSU_in
   read capture hold            φ + tCO(min) + 2 t_board + tOH      above 3.5 ns   1.0 ns
                                - T - tH_in
   bus release before a write   5T + tCO(min) - 3T - φ - tCO(max)   below 8.7 ns   4.2 ns
                                - t_board - tHZ
   bus release before a read    3T + φ + tCO(min) + t_board + tLZ   any            20.6 ns
                                - T - tCO(max)
   ===========================  ==================================  =============  ========

Chip testbench
--------------

The chip testbench carries the figures of table 12.1 in its SDRAM model, and
its timing checks then give the same windows as the calculation. The model's
clock pin is delayed by tCO + t_board at one corner (3.9 ns slow, 2.5 ns
fast). Every other pin reaches the device over s (0.6 ns) either side of the
same delay, and the device checks tIS and tIH of the command, address, BA and
DQM pins at every clock edge and of DQ at every write edge. Read data return
over t_board, and the model's valid read window is narrowed by tSU_in and
tH_in, so a capture that meets it in simulation meets the input register's
aperture at the pads.

The model drives DQ unknown from tLZ after the clock edge before a read's
first word, and from tOH after the edge of its last word until it releases
the bus at tHZ. It fails on any clock in which its own drive overlaps the
FPGA's, where the FPGA's DQ output enable is taken at its pin registers and
reaches the pins tCO later (the output delay less the return trace, widened
by s). The bus turnaround rows of table 12.2 are checked in this way, and a
controller that writes four clocks after a read fails the smoke test (make
system-turnaround-plant). The smallest gap from the device's release to the
FPGA's drive is 4.5 ns at both corners, against 4.2 ns calculated, and the
smallest gap the other way is 45.9 ns, at a READ 4 clocks after a WRITE,
which is the controller's shortest spacing (section 11.8; runs/sdram-turnaround,
commit f15c4ce). Verilator has two states,
so the unknown word reads as zero there.

The read capture is compared in one measure. The read round trip r is the
delay from a clk_sdram edge at the I/O cells, through the clock pin, the
device and back to the FPGA pads, with tAC or tOH left out. r is
tCO + 2 t_board, 3.0 ns to 4.4 ns. The capture meets its aperture when
T - φ - tOH + tH_in ≤ r ≤ 2T - φ - tAC - tSU_in. Before the board figures were
in the model, the testbench had one fixed r and no aperture, and the capture
worked for r from 1.0 ns to 6.1 ns at φ = 4.5 ns. That window is
T - tAC + tOH = 5.1 ns wide. The aperture takes tH_in (1.0 ns) off its lower
end and tSU_in (0.5 ns) off its upper end, which leaves 2.0 ns to 5.6 ns. The
spread of r (1.4 ns, from tCO) must fit inside, so the window for φ is
5.1 - 1.5 - 1.4 = 2.2 ns wide, 3.5 ns to 5.7 ns.

Table 12.3 compares the windows found by sweeping the chip testbench's smoke
test in steps of 0.1 ns (make sdram-sweep) with the calculation, from
runs/io-budgets at commit 0483818. A point passes when the smoke test
passes. A point at exactly zero margin fails in the read rows, because the
sample and the change of data fall in one time step.

.. table:: Table 12.3 SDRAM windows in the testbench and by calculation

   ======================================  ==========  =================  =================
   Sweep                                   Swept       Testbench passes   Calculation
   ======================================  ==========  =================  =================
   no board figures, no aperture           r           1.1 to 6.1 ns      1.0 to 6.1 ns
   slow corner, r = 4.4 ns                 φ           2.2 to 5.7 ns      2.1 to 5.7 ns
   fast corner, r = 3.0 ns                 φ           3.6 to 6.6 ns      3.5 to 6.6 ns
   both corners                            φ           3.6 to 5.7 ns      3.5 to 5.7 ns
   command and write data checks, slow     φ           2.1 to 6.6 ns      2.1 to 6.6 ns
   ======================================  ==========  =================  =================

At the slow corner the read capture sets both ends. At the fast corner the
read capture sets the lower end and the command hold the upper end (the read
capture alone allows φ up to 7.1 ns). The input checks are seen to fail with
clk_sdram moved to 2.0 ns and to 6.75 ns, outside the command window, by
make sdram-pins.

RGMII
-----

The PHY's internal receive delay centres RXD and RX_CTL on both edges of
RXC, and the IDDRX1F cells capture them on RGMII_RXC directly. At the FPGA
pins the data are valid t_rx - s_board = 1.1 ns before and after each edge,
against tSU_rx and tH_rx of 0.6 ns, so both margins are 0.5 ns.

The transmit data leave ODDRX1F cells clocked by clk_sys and change at both
edges of clk_sys. TXC leaves an ODDRX1F clocked by clk_tx90, CLKOS3 with
CPHASE 3 against CLKOP's 2, one VCO period (2.0 ns, 90 degrees) later, in the
middle of each 4 ns half period. The skew between TXC and the data pins is at
most s_out + s_pll + s_board + t_dcd = 0.8 ns. Table 12.4 gives the margins at
the PHY, whose internal transmit delay is off.

.. table:: Table 12.4 RGMII margins

   ================  ========================================  ==========  ========
   Check             Calculation                               Available   Margin
   ================  ========================================  ==========  ========
   receive setup     t_rx - s_board - tSU_rx                   1.1 ns      0.5 ns
   receive hold      t_rx - s_board - tH_rx                    1.1 ns      0.5 ns
   transmit setup    2.0 ns - 0.8 ns - tSU_phy                 1.2 ns      0.2 ns
   transmit hold     4.0 ns - 2.0 ns - 0.8 ns - tH_phy         1.2 ns      0.2 ns
   ================  ========================================  ==========  ========

The transmit margins are the smallest of the chip. They rest on assumed
skews, and if the board's skews are larger the PHY's internal transmit delay
can be used instead, with TXC moved to CLKOS3 CPHASE 2 (0 degrees).
