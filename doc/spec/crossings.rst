.. table:: Table 4.1 Clock crossings

   ======================  =========  ===============  ================  =====  ======================  ======================================================================
   Crossing                From       To               Kind              Bound  Why                     Signals
   ======================  =========  ===============  ================  =====  ======================  ======================================================================
   Receive write pointer   clk_rx     clk_sys          dual-clock FIFO   8 ns   Gray code               rx_fifo.write_gray[11:0]
   Receive read pointer    clk_sys    clk_rx           dual-clock FIFO   8 ns   Gray code               rx_fifo.read_gray[11:0]
   Receive data            clk_rx     clk_sys          dual-clock FIFO   none   read after its pointer  rx_fifo memory, one EBR
   Result write pointer    clk_core   clk_sys          dual-clock FIFO   8 ns   Gray code               result_fifo.write_gray[9:0]
   Result read pointer     clk_sys    clk_core         dual-clock FIFO   8 ns   Gray code               result_fifo.read_gray[9:0]
   Result data             clk_core   clk_sys          dual-clock FIFO   none   read after its pointer  result_fifo memory, two EBR
   Trace write pointer     clk_core   clk_sys          dual-clock FIFO   8 ns   Gray code               trace_buffer.write_gray[10:0]
   Trace read pointer      clk_sys    clk_core         dual-clock FIFO   8 ns   Gray code               trace_buffer.read_gray[10:0]
   Trace data              clk_core   clk_sys          dual-clock FIFO   none   read after its pointer  trace_buffer memory, eight EBR
   Job request             clk_sys    clk_core         toggle handshake  8 ns   fields held             job_buffer.request_toggle, request_buffer, request_length, request_id
   Job acknowledgement     clk_core   clk_sys          toggle handshake  8 ns   single bit              job_buffer.acknowledge_toggle
   Job buffer data         clk_sys    clk_core         buffer            none   buffer not written      job_buffer memory, four EBR
   Register request        clk_sys    clk_core         toggle handshake  8 ns   fields held             bridge_request_toggle, bridge_write, bridge_address, bridge_write_data
   Register response       clk_core   clk_sys          toggle handshake  8 ns   fields held             csr_bridge.acknowledge_toggle, response_read_data, response_error
   Run restart request     clk_sys    clk_core         toggle handshake  8 ns   fields held             trace_restart_toggle to trace.restart_meta, run_number to trace.window_run
   Receive clock toggle    clk_rx     clk_sys          two-flop sync     8 ns   level                   rx_monitor.divider[3]
   MDIO input              pin        clk_sys          two-flop sync     none   level                   management.mdio_in
   Core activity LEDs      clk_core   clk_sys          two-flop sync     8 ns   level                   led_meta[2:1] from trace.records_lost and busy_seen
   PLL lock LED            PLL        clk_sys          two-flop sync     none   level                   led_meta[0] from pll_locked
   Chip reset hold         pin, PLL   clk_ref          reset counter     none   count                   reset_generator.hold from button_n and pll_locked
   Chip reset source       clk_ref    sys, core, rx    reset bridge      8 ns   release only            reset_generator.chip_n to sys_bridge, trace_bridge, rx_bridge and the core hold flop
   Core reset request      clk_sys    clk_core         two-flop sync     8 ns   level                   registers.core_reset_request to reset_generator.release_meta, then core_hold_n
   Run restart toggle      clk_sys    clk_core         toggle handshake  8 ns   single bit              registers.trace_restart_toggle to trace.restart_meta
   Run number              clk_sys    clk_core         toggle handshake  8 ns   fields held             registers.run_number[7:0] to trace.window_run
   Rx reset source         sys, rx    rx, sys          reset bridge      8 ns   release only            rx_source_n from rst_rx_n, rst_sys_n and rx_monitor.rx_hold
   Handshake reset source  sys, core  core, sys        reset bridge      8 ns   release only            handshake_source_n from rst_sys_n and rst_core_n
   ======================  =========  ===============  ================  =====  ======================  ======================================================================

Host interface signals are named inside its logic block (host.logic_block),
the others inside verify_top. The bound is the largest routed delay from the
launching flop to the first capturing flop, and is one clk_sys and clk_rx
period. The reasons in the Why column are as follows:

* Gray code. A pointer bit that arrives before the pointer moves again leaves
  the sampled code at most one step behind a real pointer value.
* Read after its pointer. An entry of a dual-clock FIFO memory is read only
  after its write pointer has crossed, at least two cycles after it was
  written.
* Fields held. The fields of a toggle handshake are loaded at least one cycle
  before the toggle moves and held until the other side has acknowledged, so
  they are sampled at least two cycles after they settle. The run number is
  held until the run restart ends, and its end, the trace writer's
  restart_done, is a clk_sys signal.
* Single bit. A toggle is one flop, so a late edge only delays the
  handshake by a cycle.
* Buffer not written. The core side reads only the job buffer named in the
  request, which the sys side does not write until the job is released.
* Level. The signal holds for many destination cycles (8 rx cycles for the
  receive clock toggle, 32 sys cycles for MDIO, 2^20 core cycles for core
  activity, the core reset request from one register write to the next or
  through a run restart), so a late bit only delays its edge.
* Count. The hold counter leaves reset asynchronously, so a release close to
  a clk_ref edge can shorten the count by one cycle. chip_n samples a low
  counter bit at that edge and rises only at the end of the count.
* Release only. A reset source is asserted asynchronously and released
  through two flops in each destination domain, then through the fan-out
  stage of each unit (section 3).

clk_sdram and clk_tx90 drive only the output cells of the sdram_clk and
rgmii_txc pins, with constant data, so they take part in no crossing.
