# ============================================================================
# lab.mk
# Lab host program and its runs against the chip bench
# ============================================================================

LAB_PROGRAM_BUILD := $(BUILD)/talavera-host
LAB_PROGRAM       := $(LAB_PROGRAM_BUILD)/talavera-host
LAB_SOURCES       := $(sort $(wildcard host/src/*.cpp))
LAB_HEADERS       := $(sort $(wildcard host/src/*.h))
LAB_CXXFLAGS      := -std=c++17 -O2 -Wall -Wextra -Werror -Ihost/src -Imodel/include

LAB_BUILD         := $(BUILD)/lab
LAB_RUN           := host/sim_run.sh
LAB_BENCH          = $(SYSTEM_BUILD)/sim/tb_top
LAB_LINK           = --register-timeout 50 --job-timeout 300 --wait 2000
LAB_JOBS          := --class mix --length 16-1500 --format mixed --seed 11
LAB_FAULTS        := --fault COMPARE_PARITY@4 --fault RETRY_PARITY@8 --fault STORED_PARITY@12 \
                     --fault EVEN_CORRUPTION@16 --fault STREAM_FLIP@20 --fault MISMATCH@24 --fault ADLER@28 \
                     --core-reset@32

.PHONY: host-program host-program-sim host-program-bridge
CI_TESTS += host-program-sim

host-program: model-lib
	@mkdir -p $(LAB_PROGRAM_BUILD)
	@tb/core/if_changed.sh $(LAB_PROGRAM) $(LAB_SOURCES) $(LAB_HEADERS) $(MODEL_HEADERS) $(MODEL_LIB) -- \
	  g++ $(LAB_CXXFLAGS) $(LAB_SOURCES) $(MODEL_LIB) -lz -o $(LAB_PROGRAM)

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
# RUN_RESTART, SYS_RUN, BUILD_ID and TRACE_READ are reported absent until the
# RTL has them.
host-program-sim: host-program system-build
	rm -rf $(LAB_BUILD)
	mkdir -p $(LAB_BUILD)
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
	wait $$plant || true; wait $$plant_trace || true; \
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
	grep -m 2 "RECORD CHECK FAILED" $(LAB_BUILD)/plant.log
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
	@echo "host-program-sim: status, mixed run through a link loss, seven faults and a core reset, trace read and decode passed; planted record and zlib faults caught"

# ----------------------------------------------------------------------------
# Raw transport against the chip bench over a veth pair, outside CI
# ----------------------------------------------------------------------------

# Needs root. The bench is simulated in 2 us steps while no frame waits, and
# the program's timeouts are scaled to wall time.
host-program-bridge: host-program system-build
	rm -rf $(LAB_BUILD)-bridge
	host/bridge_run.sh $(LAB_PROGRAM) $(LAB_BENCH) $(LAB_BUILD)-bridge $(LAB_JOBS) --count 24 --allow-absent
	python3 host/inflate_log.py $(LAB_BUILD)-bridge/bridge.run
