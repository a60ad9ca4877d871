# Repeated register requests and acknowledgements after a restart

Two host interface defects broke rules of specification section 10 on legal
input, and both were shown in the chip bench (system-sim, RING_BYTES 65,536,
TRACE_RECORDS 128).

A REG_WRITE repeated under the last executed register sequence number got
its stored response but was executed again. In hif_registers every action
flag of DECIDE was gated by the repeat, but write_select was set from the
page, address and write bit alone, and EXECUTE and the core reset and run
restart block use it for SYS_STATUS, SYS_MAC_*, SYS_REPLAY_TIMEOUT,
TRACE_ADDRESS and SYS_CONTROL. write_select is now gated by the repeat and
the trace-read flag (17bae0a).

An acknowledgement was taken only up to the next byte to send. A restart
sets that pointer back to RING_ACK, so the acknowledgement of bytes that the
host took before the restart was ignored until the resent frames passed it.
With a replay timeout shorter than the line time of those bytes the next
restart came first every time, ring room was never freed and the link hung.
hif_frame_tx now keeps the furthest byte sent since the reset, takes an
acknowledgement between RING_ACK and that byte (modulo 2^32), and restarts
from an accepted one that passes the next byte to send (496ecd7). The link
models in formal/ take the same rule.

## Chip tests before and after

The three tests were written from the specification, separately from the
mend, on a branch from 64aaeff (documents only after 900b927, the RTL of
71ae354). They ran there, and on a merge of that branch
with the mend (a7d6775 for the full system-sim, 79514ae for the three
tests).

| Test | 64aaeff (no mend) | With the mend |
|---|---|---|
| repeat_write | FAIL: SYS_REPLAY_TIMEOUT reads 444,444 (0x6c81c) and 222,222 after the repeats | pass, 0 to 1 s |
| repeat_restart | FAIL: SYS_RUN 2, three core reset releases, 3 jobs without a record, window of run 2 started | pass, 8 s |
| ack_after_restart | FAIL: 7 of 30 records in 2,000 us, RING_ACK stays at 25,132 with the host at 28,952 | pass, 30 of 30 records in 1,643.5 us |

Lines from the unmended run:

    TEST CHECK FAILED: SYS_REPLAY_TIMEOUT after a repeated write is 0006c81c, expected 00051615
    TEST CHECK FAILED: SYS_REPLAY_TIMEOUT after a write repeating a read is 0003640e, expected 0001b207
    TEST CHECK FAILED: SYS_RUN after a repeated run restart is 00000002, expected 00000001
    RXC stopped with 6 records home and acknowledgement 25132 delivered; back after 300 us with the host at 28952, 3820 bytes beyond it
    TEST CHECK FAILED: 7 of 30 records at the host within 2000 us, RING_ACK 25132 with the host at 28952

With the mend, RING_ACK was 31,920 shortly after RXC returned (host at
33,404). ack_after_restart reached the case only once the bench could lose
the host's frames while RXC was stopped, as a cable does, and answer each
RESULT_DATA frame with an ACK ahead of the queued job chunks. With the
host's frames held through the stop instead, the unmended RTL took the held
acknowledgement as soon as the rx domain left reset, before its pending
restart, and passed. The same figures came out for Verilator seeds 1 to 6,
which vary only the clock phases.

system-sim on the merged tree (19 tests) passed at a7d6775. make -j6 model
passed at 496ecd7 with every planted bug caught (link 4,393,960 states,
link_jobs 1,010,940, link_results 3,741,144).

## Units alone

hif_logic at 167 MHz out of context, 496ecd7: clk_sys 183.42 and 176.58 MHz,
clk_rx 224.57 and 241.14, clk_core 206.95 and 237.08 on seeds 1 and 2.
trace_writer at 167 MHz, 79514ae: 239.52 and 239.92 MHz. trace_capture at
67 MHz: 75.41 and 82.84 MHz.

The mutation table and the host program's runs against the bench are in
CI, and the netlist runs in the sign-off of the layout run; none of them is
in this record.
