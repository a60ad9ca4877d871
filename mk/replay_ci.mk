# ============================================================================
# replay_ci.mk
# Chip bench runs of the host program replayed on the core
# ============================================================================

REPLAY_CI_BUILD  := $(BUILD)/replay-ci
REPLAY_CI_BENCH   = $(SYSTEM_BUILD)/sim/tb_top
REPLAY_CI_CHECK  := python3 replay/chip_checks.py
REPLAY_CI_CASES  := tests/cases/replay_ci
REPLAY_CI_LINK   := --register-timeout 50 --job-timeout 300 --wait 2000
REPLAY_CI_MIX    := --class mix --length 16-1500 --format mixed

.PHONY: replay-chip replay-chip-twice replay-chip-coincide replay-chip-plant replay-chip-long
CI_TESTS  += replay-chip replay-chip-twice replay-chip-coincide replay-chip-plant
FULL_RUNS += replay-chip-long

# $(call replay_ci_replay,FOLDER,NAME): replay NAME.run and NAME.trace into
# NAME.replay, keeping its exit status in NAME.replay-status
define replay_ci_replay
	{ $(REPLAY_BIN) $(1)/$(2).run $(1)/$(2).trace > $(1)/$(2).replay; echo $$? > $(1)/$(2).replay-status; } || true
	grep "^REPLAY" $(1)/$(2).replay

endef

# $(call replay_ci_agrees,FOLDER,NAME): the replay of NAME agrees over the
# whole run
define replay_ci_agrees
	$(call replay_ci_replay,$(1),$(2))
	$(REPLAY_CI_CHECK) agrees --replay $(1)/$(2).replay --log $(1)/$(2).run --trace $(1)/$(2).trace

endef

# ----------------------------------------------------------------------------
# Traffic with a link loss, a fault and a core reset alone
# ----------------------------------------------------------------------------

# The link falls once the program has sent 30 frames, at the first moment
# when a JOB_CHUNK and a RESULT_DATA frame are both on the line, so the loss
# always cuts the run's traffic both ways. The program must then send job
# chunks again, and the board must send again the result bytes it lost.
REPLAY_CI_CHIP := $(REPLAY_CI_BUILD)/chip

replay-chip: host-program system-build $(REPLAY_BIN)
	rm -rf $(REPLAY_CI_CHIP) && mkdir -p $(REPLAY_CI_CHIP)
	$(LAB_RUN) $(REPLAY_CI_BENCH) $(REPLAY_CI_CHIP) chip +link_loss_at_frame=30 -- \
	  $(LAB_PROGRAM) run $(REPLAY_CI_LINK) $(REPLAY_CI_MIX) --seed 11 --count 48 --fault MISMATCH@32 --core-reset@40 \
	  --expect-link-events 1 --log $(REPLAY_CI_CHIP)/chip.run --trace $(REPLAY_CI_CHIP)/chip.trace
	grep "host socket: link loss .* with a JOB_CHUNK and a RESULT_DATA frame on the line" $(REPLAY_CI_CHIP)/chip.bench.log
	grep -E "host socket: [1-9][0-9]* board frames lost with the link down, [1-9][0-9]* result bytes sent again" \
	  $(REPLAY_CI_CHIP)/chip.bench.log
	grep -E "^link: .* [1-9][0-9]* chunks resent, " $(REPLAY_CI_CHIP)/chip.log
	grep "^fault: MISMATCH on job [0-9a-f]*, record with the fault's outcome checked$$" $(REPLAY_CI_CHIP)/chip.log
	grep "^reset: core reset alone after 40 jobs" $(REPLAY_CI_CHIP)/chip.log
	$(call replay_ci_replay,$(REPLAY_CI_CHIP),chip)
	$(REPLAY_CI_CHECK) agrees --replay $(REPLAY_CI_CHIP)/chip.replay --log $(REPLAY_CI_CHIP)/chip.run \
	  --trace $(REPLAY_CI_CHIP)/chip.trace --retries 1
	@echo "replay-chip: run through a link loss, a MISMATCH fault and a core reset alone replayed in agreement"

# ----------------------------------------------------------------------------
# Two logged runs on one power-up
# ----------------------------------------------------------------------------

# Each run starts its own window with a run restart and is replayed alone.
# The first log against the second trace must be refused on its run number.
REPLAY_CI_TWICE := $(REPLAY_CI_BUILD)/twice

replay-chip-twice: host-program system-build $(REPLAY_BIN)
	rm -rf $(REPLAY_CI_TWICE) && mkdir -p $(REPLAY_CI_TWICE)
	host/sim_sequence.sh $(REPLAY_CI_BENCH) $(REPLAY_CI_TWICE) twice \
	  $(foreach run,first second,-- $(run) $(LAB_PROGRAM) run $(REPLAY_CI_LINK) $(REPLAY_CI_MIX) \
	    --seed $(if $(filter first,$(run)),11,12) --first-id $(if $(filter first,$(run)),256,4096) --count 24 \
	    --log $(REPLAY_CI_TWICE)/$(run).run --trace $(REPLAY_CI_TWICE)/$(run).trace)
	test "$$(cat $(REPLAY_CI_TWICE)/first.status) $$(cat $(REPLAY_CI_TWICE)/second.status)" = "0 0"
	grep -x "run 1" $(REPLAY_CI_TWICE)/first.run
	grep -x "run 2" $(REPLAY_CI_TWICE)/second.run
	$(foreach run,first second,$(call replay_ci_agrees,$(REPLAY_CI_TWICE),$(run)))
	{ $(REPLAY_BIN) $(REPLAY_CI_TWICE)/first.run $(REPLAY_CI_TWICE)/second.trace > $(REPLAY_CI_TWICE)/cross.replay; \
	  echo $$? > $(REPLAY_CI_TWICE)/cross.status; } || true
	test "$$(cat $(REPLAY_CI_TWICE)/cross.status)" = 2
	grep -x "REPLAY REFUSED: the log is of run 1 and the trace window of run 2" $(REPLAY_CI_TWICE)/cross.replay
	@echo "replay-chip-twice: two runs on one power-up, each replayed alone in agreement"

# ----------------------------------------------------------------------------
# Coincidences of the boundary events
# ----------------------------------------------------------------------------

# A register poll, a grant, a completion, a retry and a one-word job in one
# cycle, placed by the bench from up to five episodes of five jobs. The
# bench retries the first job of each episode after the first with a
# MISMATCH fault of its own, which the program fails as a wrong record. The
# job files are written by episode_jobs.py beside them, and must equal what
# it writes.
REPLAY_CI_COINCIDE := $(REPLAY_CI_BUILD)/coincide
REPLAY_CI_EPISODES := $(foreach episode,1 2 3 4 5,$(sort $(wildcard $(REPLAY_CI_CASES)/episode_*.bin)))

# A core reset alone on each of the five clk_sys phases against clk_core,
# counted from the word four before the last of a job: the first round of
# five lands while the job is in transfer, so the job is offered again, and
# the second after its last word, so the job is lost in the core and the
# program reports it missing. Either way the trace fixes what the core saw.
REPLAY_CI_PHASES := 1 2 3 4 5 6 7 8 9 10

replay-chip-coincide: host-program system-build $(REPLAY_BIN)
	rm -rf $(REPLAY_CI_COINCIDE) && mkdir -p $(REPLAY_CI_COINCIDE)/phases $(REPLAY_CI_COINCIDE)/jobs
	python3 $(REPLAY_CI_CASES)/episode_jobs.py $(REPLAY_CI_COINCIDE)/jobs
	diff -r -x '*.py' -x '*.txt' $(REPLAY_CI_CASES) $(REPLAY_CI_COINCIDE)/jobs
	$(LAB_RUN) $(REPLAY_CI_BENCH) $(REPLAY_CI_COINCIDE) coincide +coincide +coincide_episodes=5 -- \
	  $(LAB_PROGRAM) run $(REPLAY_CI_LINK) --jobs $(REPLAY_CI_EPISODES) --format raw \
	  --log $(REPLAY_CI_COINCIDE)/coincide.run --trace $(REPLAY_CI_COINCIDE)/coincide.trace \
	  > $(REPLAY_CI_COINCIDE)/coincide.out 2>&1 & coincide=$$!; \
	host/sim_sequence.sh $(REPLAY_CI_BENCH) $(REPLAY_CI_COINCIDE)/phases phases +reset_phases +reset_anchor_words=4 \
	  $(foreach case,$(REPLAY_CI_PHASES),-- phase$(case) $(LAB_PROGRAM) run --register-timeout 50 --job-timeout 300 \
	    --wait 150 --class text --length 600-1200 --seed $(case) --count 2 --first-id $(case)000 \
	    --log $(REPLAY_CI_COINCIDE)/phases/phase$(case).run --trace $(REPLAY_CI_COINCIDE)/phases/phase$(case).trace) \
	  > $(REPLAY_CI_COINCIDE)/phases.out 2>&1 || true; \
	wait $$coincide || true
	cat $(REPLAY_CI_COINCIDE)/coincide.out $(REPLAY_CI_COINCIDE)/phases.out
	grep "coincide: " $(REPLAY_CI_COINCIDE)/coincide.bench.log
	grep -q "^PASS host_socket" $(REPLAY_CI_COINCIDE)/coincide.bench.log
	$(call replay_ci_replay,$(REPLAY_CI_COINCIDE),coincide)
	$(REPLAY_CI_CHECK) coincide --bench $(REPLAY_CI_COINCIDE)/coincide.bench.log \
	  --program $(REPLAY_CI_COINCIDE)/coincide.log --log $(REPLAY_CI_COINCIDE)/coincide.run \
	  --trace $(REPLAY_CI_COINCIDE)/coincide.trace --replay $(REPLAY_CI_COINCIDE)/coincide.replay
	grep -q "^PASS host_socket" $(REPLAY_CI_COINCIDE)/phases/phases.bench.log
	$(foreach case,$(REPLAY_CI_PHASES),$(call replay_ci_replay,$(REPLAY_CI_COINCIDE)/phases,phase$(case)))
	$(REPLAY_CI_CHECK) phases --bench $(REPLAY_CI_COINCIDE)/phases/phases.bench.log \
	  --folder $(REPLAY_CI_COINCIDE)/phases --cases $(words $(REPLAY_CI_PHASES))
	@echo "replay-chip-coincide: five events in one cycle and a core reset on every clk_sys phase replayed in agreement"

# ----------------------------------------------------------------------------
# Planted cases
# ----------------------------------------------------------------------------

# res_ready: the core's copy held low for one cycle inside the last record,
# while res_valid is high, below trace capture's tap. The host's result FIFO
# takes that word twice, so the program fails the record, and replay must
# differ at that record, at its end or in its bytes.
#
# Removed records: boundary records taken out of replay-chip's trace, each
# with the verdict of tests/cases/replay_ci/removed.txt.
#
# Small region: a bench built with a trace region of one SDRAM row, 128
# records, filled by a run of short jobs. The region ends in the
# records-dropped record of the cycle that the bench computes from the
# core's ports, REGION_FULL is set, and the replay of the window agrees with
# the run's later records after it. The bench is compiled without C++
# optimization, which builds it in under a minute instead of five for a run
# of about 30 seconds.
REPLAY_CI_PLANT   := $(REPLAY_CI_BUILD)/plant
REPLAY_CI_RECORDS := 128

.PHONY: replay-small-build

replay-small-build: model-lib
	$(call system_build,replay-small,65536,,-GTRACE_RECORDS=$(REPLAY_CI_RECORDS) -CFLAGS -O0)

replay-chip-plant: replay-chip replay-small-build
	rm -rf $(REPLAY_CI_PLANT) && mkdir -p $(REPLAY_CI_PLANT)
	$(LAB_RUN) $(REPLAY_CI_BENCH) $(REPLAY_CI_PLANT) ready +plant_res_ready=24 -- \
	  $(LAB_PROGRAM) run $(REPLAY_CI_LINK) $(REPLAY_CI_MIX) --seed 11 --count 24 \
	  --log $(REPLAY_CI_PLANT)/ready.run --trace $(REPLAY_CI_PLANT)/ready.trace & ready=$$!; \
	$(LAB_RUN) $(SYSTEM_BUILD)/replay-small/tb_top $(REPLAY_CI_PLANT) region -- \
	  $(LAB_PROGRAM) run $(REPLAY_CI_LINK) --class mix --length 16-600 --format mixed --seed 13 --count 48 \
	  --log $(REPLAY_CI_PLANT)/region.run --trace $(REPLAY_CI_PLANT)/region.trace & region=$$!; \
	wait $$ready || true; wait $$region || true
	grep -q "^PASS host_socket" $(REPLAY_CI_PLANT)/ready.bench.log
	grep -q "^PASS host_socket" $(REPLAY_CI_PLANT)/region.bench.log
	grep "res_ready plant" $(REPLAY_CI_PLANT)/ready.bench.log
	$(call replay_ci_replay,$(REPLAY_CI_PLANT),ready)
	$(REPLAY_CI_CHECK) res-ready --bench $(REPLAY_CI_PLANT)/ready.bench.log --program $(REPLAY_CI_PLANT)/ready.log \
	  --replay $(REPLAY_CI_PLANT)/ready.replay --status "$$(cat $(REPLAY_CI_PLANT)/ready.replay-status)"
	python3 replay/selftest.py --replay $(REPLAY_BIN) --trace $(REPLAY_CI_CHIP)/chip.trace \
	  --log $(REPLAY_CI_CHIP)/chip.run --cases $(REPLAY_CI_CASES)/removed.txt --work $(REPLAY_CI_PLANT)/removed
	grep "trace region of" $(REPLAY_CI_PLANT)/region.bench.log
	$(call replay_ci_replay,$(REPLAY_CI_PLANT),region)
	$(REPLAY_CI_CHECK) region --bench $(REPLAY_CI_PLANT)/region.bench.log --program $(REPLAY_CI_PLANT)/region.log \
	  --trace $(REPLAY_CI_PLANT)/region.trace --replay $(REPLAY_CI_PLANT)/region.replay --records $(REPLAY_CI_RECORDS)
	@echo "replay-chip-plant: forced res_ready cycle and removed records reported, small region replayed up to its drop"

# ----------------------------------------------------------------------------
# Line rate both ways, outside CI
# ----------------------------------------------------------------------------

# 300 random and 300 text jobs of 4096 bytes, two runs on one power-up, each
# window replayed whole. runs/replay-long keeps the times and rates. The
# program queues every job at once, so its wait for the records covers the
# whole run of about 10 ms.
REPLAY_CI_LONG := $(REPLAY_CI_BUILD)/long

replay-chip-long: host-program system-build $(REPLAY_BIN)
	rm -rf $(REPLAY_CI_LONG) && mkdir -p $(REPLAY_CI_LONG)
	host/sim_sequence.sh $(REPLAY_CI_BENCH) $(REPLAY_CI_LONG) long +limit_us=100000 \
	  $(foreach class,random text,-- $(class) $(LAB_PROGRAM) run --register-timeout 50 --job-timeout 300 --wait 30000 \
	    --class $(class) --length 4096 \
	    --format mixed --seed 21 --count 300 --first-id $(if $(filter random,$(class)),256,65536) \
	    --log $(REPLAY_CI_LONG)/$(class).run --trace $(REPLAY_CI_LONG)/$(class).trace)
	test "$$(cat $(REPLAY_CI_LONG)/random.status) $$(cat $(REPLAY_CI_LONG)/text.status)" = "0 0"
	grep -E "^(RUN|link|trace)" $(REPLAY_CI_LONG)/random.log $(REPLAY_CI_LONG)/text.log
	$(foreach class,random text,$(call replay_ci_agrees,$(REPLAY_CI_LONG),$(class)))
	@echo "replay-chip-long: 300 random and 300 text jobs at line rate replayed whole in agreement"

# ----------------------------------------------------------------------------
# The verdicts on bad inputs
# ----------------------------------------------------------------------------

# Each verdict of replay/chip_checks.py run on a copy of a CI run's outputs
# with one fault, which it must report on its own CHECK FAILED line: a log
# short of one record, a replay that differs at another record given as the
# res_ready plant's, a phase case given another case's program output, a
# records-dropped record a cycle late, and the coincidence's grant record
# taken out of its trace.
REPLAY_CI_BAD := $(REPLAY_CI_BUILD)/bad

.PHONY: replay-chip-check-plant
CI_TESTS += replay-chip-check-plant

# $(call replay_ci_bad,NAME,COMMAND,PATTERN)
define replay_ci_bad
	if $(2) > $(REPLAY_CI_BAD)/$(1).out 2>&1; then echo "replay-chip-check-plant: FAIL, $(1) passed"; exit 1; fi
	grep -m 1 "^CHECK FAILED: $(3)" $(REPLAY_CI_BAD)/$(1).out

endef

replay-chip-check-plant: replay-chip replay-chip-coincide replay-chip-plant
	rm -rf $(REPLAY_CI_BAD) && mkdir -p $(REPLAY_CI_BAD)
	sed '0,/^record /{/^record /d}' $(REPLAY_CI_CHIP)/chip.run > $(REPLAY_CI_BAD)/short.run
	$(call replay_ci_bad,agrees,$(REPLAY_CI_CHECK) agrees --replay $(REPLAY_CI_CHIP)/chip.replay \
	  --log $(REPLAY_CI_BAD)/short.run --trace $(REPLAY_CI_CHIP)/chip.trace,.* 48 records replayed$(comma) the log holds 47)
	$(call replay_ci_bad,res-ready,$(REPLAY_CI_CHECK) res-ready --bench $(REPLAY_CI_PLANT)/ready.bench.log \
	  --program $(REPLAY_CI_PLANT)/ready.log --replay $(REPLAY_CI_PLANT)/removed/fault_removed.out \
	  --status 1,the difference 'REPLAY DIFFERS at cycle [0-9]*: completion)
	cp -r $(REPLAY_CI_COINCIDE)/phases $(REPLAY_CI_BAD)/phases
	cp $(REPLAY_CI_BAD)/phases/phase$(lastword $(REPLAY_CI_PHASES)).log $(REPLAY_CI_BAD)/phases/phase1.log
	$(call replay_ci_bad,phases,$(REPLAY_CI_CHECK) phases --bench $(REPLAY_CI_BAD)/phases/phases.bench.log \
	  --folder $(REPLAY_CI_BAD)/phases --cases $(words $(REPLAY_CI_PHASES)),no line of case 1 matches '^RUN PASSED')
	python3 -c 'import sys; t = bytearray(open(sys.argv[1], "rb").read()); \
	  t[-16:-10] = (int.from_bytes(t[-16:-10], "little") + 1).to_bytes(6, "little"); open(sys.argv[2], "wb").write(t)' \
	  $(REPLAY_CI_PLANT)/region.trace $(REPLAY_CI_BAD)/region.trace
	$(call replay_ci_bad,region,$(REPLAY_CI_CHECK) region --bench $(REPLAY_CI_PLANT)/region.bench.log \
	  --program $(REPLAY_CI_PLANT)/region.log --trace $(REPLAY_CI_BAD)/region.trace \
	  --replay $(REPLAY_CI_PLANT)/region.replay --records $(REPLAY_CI_RECORDS),records-dropped record [0-9]* carries cycle)
	python3 -c 'import re, sys; meet = int(re.search(r"met in window cycle (\d+)", open(sys.argv[1]).read()).group(1)); \
	  t = open(sys.argv[2], "rb").read(); r = [t[i:i + 16] for i in range(0, len(t), 16)]; \
	  open(sys.argv[3], "wb").write(b"".join(x for x in r if not (x[6] == 1 and int.from_bytes(x[0:6], "little") == meet)))' \
	  $(REPLAY_CI_COINCIDE)/coincide.bench.log $(REPLAY_CI_COINCIDE)/coincide.trace $(REPLAY_CI_BAD)/coincide.trace
	$(call replay_ci_bad,coincide,$(REPLAY_CI_CHECK) coincide --bench $(REPLAY_CI_COINCIDE)/coincide.bench.log \
	  --program $(REPLAY_CI_COINCIDE)/coincide.log --log $(REPLAY_CI_COINCIDE)/coincide.run \
	  --trace $(REPLAY_CI_BAD)/coincide.trace --replay $(REPLAY_CI_COINCIDE)/coincide.replay,no 01 record of job)
	@echo "replay-chip-check-plant: each verdict of chip_checks.py failed on its bad input"
