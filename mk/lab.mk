# ============================================================================
# lab.mk
# Lab host program and its runs against the chip bench
# ============================================================================

LAB_PROGRAM_BUILD := $(BUILD)/talavera-host
LAB_PROGRAM       := $(LAB_PROGRAM_BUILD)/talavera-host
LAB_SOURCES       := $(sort $(wildcard host/src/*.cpp))
LAB_HEADERS       := $(sort $(wildcard host/src/*.h))
LAB_CXXFLAGS      := -std=c++17 -O2 -pthread -Wall -Wextra -Werror -Ihost/src -Imodel/include

LAB_BUILD         := $(BUILD)/lab
LAB_RUN           := host/sim_run.sh
LAB_SEQUENCE      := host/sim_sequence.sh
LAB_BENCH          = $(SYSTEM_BUILD)/sim/tb_top
LAB_LINK           = --register-timeout 50 --job-timeout 300 --wait 2000
LAB_JOBS          := --class mix --length 16-1500 --format mixed --seed 11 --threads 2
LAB_FAULTS        := --fault COMPARE_PARITY@4 --fault RETRY_PARITY@8 --fault STORED_PARITY@12 \
                     --fault EVEN_CORRUPTION@16 --fault STREAM_FLIP@20 --fault MISMATCH@24 --fault ADLER@28 \
                     --core-reset@32

.PHONY: host-program host-program-early host-program-sim host-program-bridge host-program-capacity
CI_TESTS += host-program-sim

host-program: model-lib
	@mkdir -p $(LAB_PROGRAM_BUILD)
	@tb/core/if_changed.sh $(LAB_PROGRAM) $(LAB_SOURCES) $(LAB_HEADERS) $(MODEL_HEADERS) $(MODEL_LIB) -- \
	  g++ $(LAB_CXXFLAGS) $(LAB_SOURCES) $(MODEL_LIB) -lz -o $(LAB_PROGRAM)

# Planted: TRACE_WRITE read at once after the run, without the 100 us for the
# trace writer's age limit
LAB_EARLY_BUILD   := $(BUILD)/talavera-host-early
LAB_EARLY         := $(LAB_EARLY_BUILD)/talavera-host
LAB_PLANT_EARLY   := s/constexpr double kTraceQuietUs = 100;/constexpr double kTraceQuietUs = 0;/

host-program-early: model-lib
	@mkdir -p $(LAB_EARLY_BUILD)/src
	@cp $(LAB_SOURCES) $(LAB_HEADERS) $(LAB_EARLY_BUILD)/src/
	sed -i -e '$(LAB_PLANT_EARLY)' $(LAB_EARLY_BUILD)/src/main.cpp
	@! cmp -s host/src/main.cpp $(LAB_EARLY_BUILD)/src/main.cpp || { echo "host-program-early: not planted"; exit 1; }
	@tb/core/if_changed.sh $(LAB_EARLY) $(addprefix $(LAB_EARLY_BUILD)/src/,$(notdir $(LAB_SOURCES) $(LAB_HEADERS))) \
	  $(MODEL_HEADERS) $(MODEL_LIB) -- \
	  g++ $(subst -Ihost/src,-I$(LAB_EARLY_BUILD)/src,$(LAB_CXXFLAGS)) \
	    $(addprefix $(LAB_EARLY_BUILD)/src/,$(notdir $(LAB_SOURCES))) $(MODEL_LIB) -lz -o $(LAB_EARLY)

# ----------------------------------------------------------------------------
# Against the chip bench through the sim transport
# ----------------------------------------------------------------------------

# Six benches side by side: status; a mixed raw and zlib run through a link
# loss; every fault of Interfaces table 2.3 and a core reset, then the trace
# through the register window; a short run with the trace read in TRACE_READ
# bursts and compared with the register window; a run whose second
# RESULT_DATA frame is changed after the FCS, which must fail; and one whose
# first TRACE_DATA frame is changed, which must fail the comparison once the
# RTL has TRACE_READ.
# A seventh bench runs a copy of the program that reads TRACE_WRITE at once
# after the run, which must fail on the trace writer's late records.
# An eighth bench serves three processes in turn. The first has its
# SYS_CONTROL.CORE_RESET set by the bench's own REG_WRITE while it sends
# jobs, so it must fail on the jobs left without a record. The second must
# clear CORE_RESET and see the two jobs left in the job buffers done before
# it starts, and the third must start at the second's sequence number and
# stream offset and read its trace at least 100 us after the run. The trace
# of each of the three, and that of the faults run, must replay in agreement
# with its log.
# RUN_RESTART, SYS_RUN, BUILD_ID and TRACE_READ are reported absent until the
# RTL has them.
host-program-sim: host-program host-program-early system-build replay-build
	rm -rf $(LAB_BUILD)
	mkdir -p $(LAB_BUILD)
	$(LAB_RUN) $(LAB_BENCH) $(LAB_BUILD) early -- \
	  $(LAB_EARLY) run $(LAB_LINK) $(LAB_JOBS) --count 8 --allow-absent \
	  --log $(LAB_BUILD)/early.run --trace $(LAB_BUILD)/early.trace --register-window & early=$$!; \
	$(LAB_SEQUENCE) $(LAB_BENCH) $(LAB_BUILD) sequence +socket_core_reset_at_us=150 \
	  -- stopped $(LAB_PROGRAM) run $(LAB_LINK) --wait 300 $(LAB_JOBS) --count 32 --allow-absent \
	     --log $(LAB_BUILD)/stopped.run --trace $(LAB_BUILD)/stopped.trace --register-window \
	  -- resumed $(LAB_PROGRAM) run $(LAB_LINK) $(LAB_JOBS) --count 12 --first-id 0x200 --allow-absent \
	     --log $(LAB_BUILD)/resumed.run --trace $(LAB_BUILD)/resumed.trace --register-window \
	  -- next $(LAB_PROGRAM) run $(LAB_LINK) $(LAB_JOBS) --count 12 --first-id 0x300 --allow-absent \
	     --log $(LAB_BUILD)/next.run --trace $(LAB_BUILD)/next.trace --register-window & sequence=$$!; \
	$(LAB_RUN) $(LAB_BENCH) $(LAB_BUILD) status -- \
	  $(LAB_PROGRAM) status $(LAB_LINK) --allow-absent & status=$$!; \
	$(LAB_RUN) $(LAB_BENCH) $(LAB_BUILD) loss +link_loss_at_us=330 +link_loss_us=100 -- \
	  $(LAB_PROGRAM) run $(LAB_LINK) $(LAB_JOBS) --count 48 --expect-link-events 1 --allow-absent \
	  --log $(LAB_BUILD)/loss.run & loss=$$!; \
	$(LAB_RUN) $(LAB_BENCH) $(LAB_BUILD) faults -- \
	  $(LAB_PROGRAM) run $(LAB_LINK) $(LAB_JOBS) --count 40 $(LAB_FAULTS) --allow-absent \
	  --log $(LAB_BUILD)/faults.run --trace $(LAB_BUILD)/faults.trace --register-window & faults=$$!; \
	$(LAB_RUN) $(LAB_BENCH) $(LAB_BUILD) burst -- \
	  $(LAB_PROGRAM) run $(LAB_LINK) $(LAB_JOBS) --count 8 --allow-absent \
	  --log $(LAB_BUILD)/burst.run --trace $(LAB_BUILD)/burst.trace --cross-check & burst=$$!; \
	$(LAB_RUN) $(LAB_BENCH) $(LAB_BUILD) plant +socket_plant_result=2 -- \
	  $(LAB_PROGRAM) run $(LAB_LINK) $(LAB_JOBS) --count 8 --allow-absent --log $(LAB_BUILD)/plant.run & plant=$$!; \
	$(LAB_RUN) $(LAB_BENCH) $(LAB_BUILD) plant-trace +socket_plant_type=84 +socket_plant_result=1 -- \
	  $(LAB_PROGRAM) run $(LAB_LINK) $(LAB_JOBS) --count 8 --allow-absent \
	  --log $(LAB_BUILD)/plant-trace.run --trace $(LAB_BUILD)/plant-trace.trace --cross-check & plant_trace=$$!; \
	failed=0; \
	wait $$status || failed=1; wait $$loss || failed=1; wait $$faults || failed=1; wait $$burst || failed=1; \
	wait $$sequence || failed=1; wait $$plant || true; wait $$plant_trace || true; wait $$early || true; \
	exit $$failed
	grep -E "^(ABSENT: TRACE_READ|trace:)" $(LAB_BUILD)/burst.log
	grep -E "^CORE_ID +54560001" $(LAB_BUILD)/status.log
	grep -E "^(ABSENT|link):" $(LAB_BUILD)/loss.log
	grep -qE "^link: .* [1-9][0-9]* chunks resent, .* [1-9][0-9]* repeated result bytes" $(LAB_BUILD)/loss.log
	grep "link loss\|frames to the board" $(LAB_BUILD)/loss.bench.log
	grep "^fault: .* checked$$" $(LAB_BUILD)/faults.log
	test "$$(grep -c '^fault: .* checked$$' $(LAB_BUILD)/faults.log)" = 7
	grep "^reset: " $(LAB_BUILD)/faults.log
	$(LAB_PROGRAM) decode $(LAB_BUILD)/faults.trace > $(LAB_BUILD)/decode.log
	tail -2 $(LAB_BUILD)/decode.log
	grep "host socket: REG_WRITE of SYS_CONTROL.CORE_RESET" $(LAB_BUILD)/sequence.bench.log
	test "$$(cat $(LAB_BUILD)/stopped.status)" = 1
	grep -m 2 "^RECORD MISSING" $(LAB_BUILD)/stopped.log
	grep "^CHECK FAILED: [1-9][0-9]* jobs without a record$$" $(LAB_BUILD)/stopped.log
	test "$$(cat $(LAB_BUILD)/resumed.status)" = 0 && test "$$(cat $(LAB_BUILD)/next.status)" = 0
	grep "^run: CORE_RESET was left set by an earlier process, cleared$$" $(LAB_BUILD)/resumed.log
	grep -E "^run: ended at .* [1-9][0-9]* stream bytes of earlier runs" $(LAB_BUILD)/resumed.log
	awk '/^run: ended at last accepted/ { found = 1; sequence = ($$6 + 1) % 65536; offset = $$10; \
	  sub(/;$$/, "", offset) } END { if (!found) exit 1; print "from sequence " sequence ", stream from " offset }' \
	  $(LAB_BUILD)/resumed.log > $(LAB_BUILD)/resumed.end
	grep -F "$$(cat $(LAB_BUILD)/resumed.end)" $(LAB_BUILD)/next.log
	awk '/^trace: TRACE_WRITE .* us after the last record/ { found = 1; for (i = 1; i < NF; i++) \
	  if ($$(i + 1) == "us" && $$i + 0 < 100) exit 1 } END { exit !found }' $(LAB_BUILD)/next.log
	for step in stopped resumed next faults; do \
	  $(REPLAY_BIN) $(LAB_BUILD)/$$step.run $(LAB_BUILD)/$$step.trace > $(LAB_BUILD)/$$step.replay || \
	    { tail -n 2 $(LAB_BUILD)/$$step.replay; exit 1; }; \
	  grep "^REPLAY AGREES: .*, 0 log records after the window$$" $(LAB_BUILD)/$$step.replay; \
	done
	grep -m 2 "RECORD CHECK FAILED" $(LAB_BUILD)/plant.log
	grep -E "^trace: TRACE_WRITE .* read [0-9.]+ us after" $(LAB_BUILD)/early.log
	grep -E "^CHECK FAILED: (TRACE_WRITE moved|[0-9]+ stream records without a completion record)" $(LAB_BUILD)/early.log
	grep -q "^RUN FAILED" $(LAB_BUILD)/early.log
	grep -q "^RUN FAILED" $(LAB_BUILD)/plant.log
	if grep -q "^ABSENT: TRACE_READ" $(LAB_BUILD)/burst.log; then \
	  grep "^ABSENT: TRACE_READ" $(LAB_BUILD)/plant-trace.log; \
	else \
	  grep "^CHECK FAILED: trace word .* through the register window$$" $(LAB_BUILD)/plant-trace.log && \
	  grep -q "^RUN FAILED" $(LAB_BUILD)/plant-trace.log; \
	fi
	python3 host/inflate_log.py $(LAB_BUILD)/loss.run
	python3 host/inflate_log.py $(LAB_BUILD)/faults.run
	awk '!done && $$1 == "record" && substr($$3, 1, 2) == "04" { digit = substr($$3, 85, 1); \
	  $$3 = substr($$3, 1, 84) (digit == "0" ? "1" : "0") substr($$3, 86); done = 1 } 1' \
	  $(LAB_BUILD)/loss.run > $(LAB_BUILD)/plant-zlib.run
	! python3 host/inflate_log.py $(LAB_BUILD)/plant-zlib.run > $(LAB_BUILD)/plant-zlib.log
	grep -m 1 "INFLATE FAILED" $(LAB_BUILD)/plant-zlib.log
	@echo "host-program-sim: status, mixed run through a link loss, seven faults and a core reset, trace read and decode, three processes on one bench passed; planted record and zlib faults, a trace read too early and a core reset by another process caught"

# ----------------------------------------------------------------------------
# Raw transport against the chip bench over a veth pair, outside CI
# ----------------------------------------------------------------------------

# Needs root. The bench is simulated in 2 us steps while no frame waits, and
# the program's timeouts are scaled to wall time.
host-program-bridge: host-program system-build
	rm -rf $(LAB_BUILD)-bridge
	host/bridge_run.sh $(LAB_PROGRAM) $(LAB_BENCH) $(LAB_BUILD)-bridge $(LAB_JOBS) --count 24 --allow-absent
	python3 host/inflate_log.py $(LAB_BUILD)-bridge/bridge.run

# ----------------------------------------------------------------------------
# The host's own rate against the line, outside CI
# ----------------------------------------------------------------------------

# 4 KB jobs of every class, raw and zlib, made, sent and checked with no
# board. Fails where this host cannot keep line rate.
LAB_CAPACITY_CLASSES := text repetitive random mix

host-program-capacity: host-program
	@failed=0; \
	for format in raw zlib; do \
	  for class in $(LAB_CAPACITY_CLASSES); do \
	    echo "$$class $$format:"; \
	    $(LAB_PROGRAM) capacity --class $$class --format $$format --count 4000 | sed 's/^/  /' || failed=1; \
	  done; \
	done; \
	exit $$failed
