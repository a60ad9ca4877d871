# ============================================================================
# decoder.mk
# Decoder lint, unit bench, planted faults and out-of-context timing
# ============================================================================

DEC_BUILD    := $(BUILD)/decoder
DEC_RTL       = rtl/core/verify_pkg.sv $(sort $(wildcard rtl/core/decoder*.sv)) rtl/core/adler32_word.sv \
                rtl/core/adler32_reduce.sv
DEC_ASIC     := rtl/cells/asic/sram_sdp.sv
DEC_FPGA     := rtl/cells/fpga/ebr_tile.sv rtl/cells/fpga/ebr_array.sv rtl/cells/fpga/sram_sdp.sv
DEC_MODEL    := tb/models/dp16kd.sv
DEC_SEEDS    ?= 1 2

# Step that is redone only when the content of its inputs changes:
# dec_if_changed STAMP, INPUTS, COMMAND
define dec_if_changed
	@mkdir -p $(dir $(1))
	@digest=$$( { echo '$(3)'; cat $(2); } | sha1sum | cut -c1-40 ); \
	if [ ! -e $(1) ] || [ "$$digest" != "$$(cat $(1).digest 2>/dev/null)" ]; then \
	  rm -f $(1).digest; \
	  $(3) && echo "$$digest" > $(1).digest; \
	fi
endef

.PHONY: decoder-lint decoder-cases decoder-sim decoder-plant decoder-long decoder-synth decoder-ooc \
        decoder-adler-ooc decoder-stages decoder-zlib-cases decoder-zlib-sim decoder-zlib-long

CI_TESTS  += decoder-lint decoder-cases decoder-sim decoder-zlib-cases decoder-zlib-sim
FULL_RUNS += decoder-plant decoder-long decoder-ooc decoder-adler-ooc decoder-zlib-long

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

decoder-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	  -Wno-ALWCOMBORDER --top-module decoder $(DEC_RTL) $(DEC_ASIC)

# ----------------------------------------------------------------------------
# Directed streams through the model, and the port checks on a stand-in
# ----------------------------------------------------------------------------

DEC_TEST     := $(BUILD)/decoder-tests
DEC_TB       := tb/unit/decoder
DEC_CASES    := $(DEC_TB)/decoder_cases.py
DEC_HEADERS  := $(DEC_TB)/decoder_jobs.h $(DEC_TB)/decoder_run.h model/include/verify_model.h
DEC_LIB      := $(BUILD)/model/libverify_model.a
DEC_CXX      := g++ -O2 -std=c++17 -Wall -Wextra -Imodel/include -I$(DEC_TB)
DEC_ENGINE   ?= 60
DEC_JOBS     ?= 2

$(DEC_TEST)/cases.txt: $(DEC_CASES) doc/spec/decoder.rst
	@mkdir -p $(DEC_TEST)
	python3 $(DEC_CASES) --seed 1 --zlib 60 --spec doc/spec/decoder.rst --out $@

$(DEC_TEST)/cases-planted.txt: $(DEC_CASES) doc/spec/decoder.rst
	@mkdir -p $(DEC_TEST)
	python3 $(DEC_CASES) --seed 1 --zlib 60 --spec doc/spec/decoder.rst --plant --out $@

# The cases must decode in the model to the code, output and schedule they
# were written for, and six wrong expectations must each be reported
# The case checker and self-test that decoder-cases and decoder-zlib-cases
# share, built by one rule for make -j
.PHONY: decoder-checkers
decoder-checkers: model-lib
	$(call dec_if_changed,$(DEC_TEST)/cases_check,$(DEC_TB)/decoder_cases_check.cpp $(DEC_HEADERS) $(DEC_LIB),\
	  $(DEC_CXX) $(DEC_TB)/decoder_cases_check.cpp $(DEC_LIB) -o $(DEC_TEST)/cases_check)
	$(call dec_if_changed,$(DEC_TEST)/selftest,$(DEC_TB)/decoder_selftest.cpp $(DEC_HEADERS) $(DEC_LIB),\
	  $(DEC_CXX) $(DEC_TB)/decoder_selftest.cpp $(DEC_LIB) -o $(DEC_TEST)/selftest)

decoder-cases: decoder-checkers $(DEC_TEST)/cases.txt $(DEC_TEST)/cases-planted.txt
	$(DEC_TEST)/cases_check --cases $(DEC_TEST)/cases.txt
	@if $(DEC_TEST)/cases_check --cases $(DEC_TEST)/cases-planted.txt > $(DEC_TEST)/cases-planted.log; then \
	  echo "decoder-cases: wrong expectations passed"; exit 1; fi
	@for expect in "job too_far: model code 7, the case was written for 8" \
	    "job ok_literals_and_match: the symbol loop never waits" \
	    "job chain_distance_1: longest run of two-match copy cycles" \
	    "job six_pairs_entry_0: most pairs in one group 6, written for 7" \
	    "job ok_distance_equals_output: model output differs" \
	    "job ok_match_ends_at_length: the model takes the end item with the last bytes"; do \
	  grep -q "FAIL $$expect" $(DEC_TEST)/cases-planted.log || \
	    { echo "decoder-cases: not reported: $$expect"; exit 1; }; \
	done
	@echo "decoder-cases: six wrong expectations reported"
	$(DEC_TEST)/selftest --cases $(DEC_TEST)/cases.txt

# ----------------------------------------------------------------------------
# Unit bench against the model
# ----------------------------------------------------------------------------

DEC_BENCH    := $(DEC_TB)/decoder_bench.sv $(DEC_TB)/decoder_bench.cpp

# Verilator build of the bench on an RTL folder: dec_bench OUTPUT, RTL FILES
define dec_bench
	verilator --cc --exe --build -j $(DEC_JOBS) --top-module decoder_bench --assert \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ALWCOMBORDER --x-assign unique --x-initial unique \
	  --Mdir $(dir $(1))obj -o $(abspath $(1)) \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath model/include) -I$(abspath $(DEC_TB))" \
	  -LDFLAGS "$(abspath $(DEC_LIB))" \
	  $(2) $(DEC_ASIC) $(DEC_BENCH)
endef

# One rule builds the bench that decoder-sim and decoder-zlib-sim share, so
# that make -j never links it twice at once
.PHONY: decoder-bench
decoder-bench: model-lib
	$(call dec_if_changed,$(DEC_TEST)/sim/decoder_bench,$(DEC_RTL) $(DEC_ASIC) $(DEC_BENCH) $(DEC_HEADERS) $(DEC_LIB),\
	  $(call dec_bench,$(DEC_TEST)/sim/decoder_bench,$(DEC_RTL)))

# Bench arguments of the four CI runs, shared with coverage-decoder:
# dec_cases_run CASES and dec_zlib_cases_run CASES, and the engine streams
dec_cases_run      = --cases $(1) --engine $(DEC_ENGINE) --seed 1 --grant mixed
dec_zlib_cases_run = --cases $(1) --model-cases zlib --engine 30 --formats mix --seed 1 --grant mixed
DEC_ENGINE_RUN      := --engine 24 --seed 2 --grant back
DEC_ZLIB_ENGINE_RUN := --engine 24 --formats zlib --seed 2 --grant back

decoder-sim: decoder-bench $(DEC_TEST)/cases.txt
	$(DEC_TEST)/sim/decoder_bench $(call dec_cases_run,$(DEC_TEST)/cases.txt)
	$(DEC_TEST)/sim/decoder_bench $(DEC_ENGINE_RUN)

# Longer runs, outside CI: more streams, every grant pattern
decoder-long: decoder-sim
	python3 $(DEC_CASES) --seed 7 --zlib 400 --spec doc/spec/decoder.rst --out $(DEC_TEST)/cases-long.txt
	@status=0; for grant in back random mixed; do \
	  $(DEC_TEST)/sim/decoder_bench --cases $(DEC_TEST)/cases-long.txt --engine 600 --seed 7 \
	    --grant $$grant > $(DEC_TEST)/long-$$grant.log 2>&1 || status=1; \
	  grep -m 20 FAIL $(DEC_TEST)/long-$$grant.log || true; tail -n 2 $(DEC_TEST)/long-$$grant.log; \
	done; exit $$status

# ----------------------------------------------------------------------------
# zlib jobs: header, trailer and Adler-32 cases beside raw jobs
# ----------------------------------------------------------------------------

DEC_ZLIB_CASES := $(DEC_TB)/zlib_cases.py

$(DEC_TEST)/cases-zlib.txt: $(DEC_ZLIB_CASES) $(DEC_CASES) doc/spec/zlib.rst
	@mkdir -p $(DEC_TEST)
	python3 $(DEC_ZLIB_CASES) --seed 1 --spec doc/spec/zlib.rst --out $@

$(DEC_TEST)/cases-zlib-planted.txt: $(DEC_ZLIB_CASES) $(DEC_CASES) doc/spec/zlib.rst
	@mkdir -p $(DEC_TEST)
	python3 $(DEC_ZLIB_CASES) --seed 1 --spec doc/spec/zlib.rst --plant --out $@

# The codes written from the zlib rules must be the model's, four wrong ones
# must each be reported, and the port checks must catch the zlib faults of
# the stand-in
decoder-zlib-cases: decoder-checkers $(DEC_TEST)/cases-zlib.txt $(DEC_TEST)/cases-zlib-planted.txt
	$(DEC_TEST)/cases_check --zlib --cases $(DEC_TEST)/cases-zlib.txt
	@if $(DEC_TEST)/cases_check --zlib --cases $(DEC_TEST)/cases-zlib-planted.txt \
	    > $(DEC_TEST)/cases-zlib-planted.log; then \
	  echo "decoder-zlib-cases: wrong expectations passed"; exit 1; fi
	@for expect in "job zlib_header_78_21: model code 12, the case was written for 13" \
	    "job zlib_trailer_three_bytes: model code 10, the case was written for 15" \
	    "job zlib_short_bad_trailer: model code 9, the case was written for 15" \
	    "job zlib_alone_4096_0: the model takes the end item after the last bytes"; do \
	  grep -q "FAIL $$expect" $(DEC_TEST)/cases-zlib-planted.log || \
	    { echo "decoder-zlib-cases: not reported: $$expect"; exit 1; }; \
	done
	@echo "decoder-zlib-cases: four wrong expectations reported"
	$(DEC_TEST)/selftest --cases $(DEC_TEST)/cases-zlib.txt --formats mix

# The RTL on the zlib cases, the model's zlib cases and engine streams of both formats
decoder-zlib-sim: decoder-bench $(DEC_TEST)/cases-zlib.txt
	$(DEC_TEST)/sim/decoder_bench $(call dec_zlib_cases_run,$(DEC_TEST)/cases-zlib.txt)
	$(DEC_TEST)/sim/decoder_bench $(DEC_ZLIB_ENGINE_RUN)

decoder-zlib-long: decoder-zlib-sim
	python3 $(DEC_ZLIB_CASES) --seed 7 --count 400 --spec doc/spec/zlib.rst --out $(DEC_TEST)/cases-zlib-long.txt
	@status=0; for grant in back random mixed; do \
	  $(DEC_TEST)/sim/decoder_bench --cases $(DEC_TEST)/cases-zlib-long.txt --model-cases both --engine 600 \
	    --formats mix --seed 7 --grant $$grant > $(DEC_TEST)/zlib-long-$$grant.log 2>&1 || status=1; \
	  grep -m 20 FAIL $(DEC_TEST)/zlib-long-$$grant.log || true; tail -n 3 $(DEC_TEST)/zlib-long-$$grant.log; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Planted faults: each copy of the RTL carries one, and the bench must fail
# ----------------------------------------------------------------------------

# exit: a 9-bit literal that leaves the word gets an exit one bit too far
# credit: the symbol loop takes a word with GROUP_CREDIT groups counted
# bypass: a source one cycle older is read from the newest output register
# ready: ready rises in the end cycle instead of the cycle after it
DEC_PLANTS := exit:decoder_table.sv credit:decoder_loop.sv bypass:decoder_data.sv ready:decoder.sv

# Planted copies of a decoder unit's RTL, every one of which its bench must
# fail: dec_plant TARGET, FOLDER, RTL FILES, PLANTS, PLANTING, BUILD, RUN, PASS.
# PLANTS are name:file pairs and PLANTING the commands that plant them. BUILD
# and RUN see the plant's name as $$plant and its RTL as $$files, and a run
# passes with exit status 0, its PASS line and no %Error line.
define dec_plant
	@for planted in $(4); do \
	  plant=$${planted%%:*}; rm -rf $(2)/plant-$$plant/rtl; mkdir -p $(2)/plant-$$plant/rtl; \
	  cp $(3) $(2)/plant-$$plant/rtl/; \
	done
	$(5)
	@for planted in $(4); do \
	  plant=$${planted%%:*}; file=$${planted#*:}; \
	  if cmp -s rtl/core/$$file $(2)/plant-$$plant/rtl/$$file; then \
	    echo "$(1): fault $$plant was not planted"; exit 1; fi; \
	done
	@status=0; for planted in $(4); do \
	  plant=$${planted%%:*}; \
	  files=$$(for f in $(3); do printf "%s " $(2)/plant-$$plant/rtl/$$(basename $$f); done); \
	  $(6) > $(2)/plant-$$plant/build.log 2>&1 \
	    || { echo "$(1): build of $$plant failed"; status=1; continue; }; \
	  if $(7) > $(2)/plant-$$plant/run.log 2>&1 && grep -q "$(strip $(8))" $(2)/plant-$$plant/run.log \
	       && ! grep -q "^%Error" $(2)/plant-$$plant/run.log; then \
	    echo "$(1): fault $$plant was not caught"; status=1; continue; fi; \
	  grep -m 3 -E "FAIL|Assertion|%Error" $(2)/plant-$$plant/run.log || true; \
	  echo "$(1): fault $$plant caught"; \
	done; exit $$status
endef

define DEC_PLANTING
sed -i "s/return {1'b0, finish\[4:0\]};/return {1'b0, finish[4:0] + 5'(finish == 7'(p + 9))};/" \
  $(DEC_TEST)/plant-exit/rtl/decoder_table.sv
sed -i "s/credit < 5'(GROUP_CREDIT);/credit <= 5'(GROUP_CREDIT);/" \
  $(DEC_TEST)/plant-credit/rtl/decoder_loop.sv
sed -i "s/({8{code\[CHOICE_OLDER + source\]}}  \& older_data\[source\*8 +: 8\])/({8{code[CHOICE_OLDER + source]}}  \& out_data[source*8 +: 8])/" \
  $(DEC_TEST)/plant-bypass/rtl/decoder_data.sv
sed -i "s/assign ready = !busy;/assign ready = !busy || end_taken;/" \
  $(DEC_TEST)/plant-ready/rtl/decoder.sv
endef

decoder-plant: model-lib $(DEC_TEST)/cases.txt
	$(call dec_plant,decoder-plant,$(DEC_TEST),$(DEC_RTL),$(DEC_PLANTS),$(DEC_PLANTING),\
	  $(call dec_bench,$(DEC_TEST)/plant-$$plant/decoder_bench,$$files),\
	  $(DEC_TEST)/plant-$$plant/decoder_bench --cases $(DEC_TEST)/cases.txt --engine 20 --seed 1 --grant mixed,\
	  ^decoder bench: PASSED)

# ----------------------------------------------------------------------------
# Out-of-context synthesis and placement, seeds side by side
# ----------------------------------------------------------------------------

decoder-synth:
	$(call dec_if_changed,$(DEC_BUILD)/ooc/decoder.json,$(DEC_RTL) $(DEC_FPGA) $(DEC_MODEL) flow/decoder/synth.ys flow/decoder/abc_fast.sh,\
	  yosys -q -l $(DEC_BUILD)/ooc/synth.log -p "read_slang -D SYNTHESIS --unroll-limit 100000 $(DEC_MODEL) $(DEC_RTL) $(DEC_FPGA) \
	    --blackboxed-module DP16KD --top decoder; script flow/decoder/synth.ys; \
	    write_json $(DEC_BUILD)/ooc/decoder.json; tee -o $(DEC_BUILD)/ooc/stat.txt stat" )
	grep -E "LUT4|TRELLIS_FF|DP16KD|CCU2C" $(DEC_BUILD)/ooc/stat.txt

decoder-ooc: decoder-synth
	$(call ooc_pnr,$(DEC_BUILD)/ooc,$(DEC_BUILD)/ooc/decoder.json,67,$(DEC_SEEDS))

# The Adler-32 check alone, with the decoder's script
DEC_ADLER_OOC := $(DEC_BUILD)/ooc-adler

decoder-adler-ooc:
	@mkdir -p $(DEC_ADLER_OOC)
	sed "s/-top decoder\b/-top decoder_adler/" flow/decoder/synth.ys > $(DEC_ADLER_OOC)/synth.ys
	yosys -q -l $(DEC_ADLER_OOC)/synth.log -p "read_slang -D SYNTHESIS $(DEC_RTL) --top decoder_adler; \
	  script $(DEC_ADLER_OOC)/synth.ys; write_json $(DEC_ADLER_OOC)/decoder_adler.json; \
	  tee -o $(DEC_ADLER_OOC)/stat.txt stat"
	grep -E "LUT4|TRELLIS_FF|CCU2C" $(DEC_ADLER_OOC)/stat.txt
	$(call ooc_pnr,$(DEC_ADLER_OOC),$(DEC_ADLER_OOC)/decoder_adler.json,67,$(DEC_SEEDS))

# ----------------------------------------------------------------------------
# Cells by stage, each module synthesized alone with the same script
# ----------------------------------------------------------------------------

DEC_STAGES     := decoder_fetch decoder_offsets decoder_table decoder_loop decoder_walk \
                  decoder_fields decoder_formation decoder_queue decoder_copy decoder_history \
                  decoder_data decoder_front decoder_back
DEC_STAGE_JOBS ?= 3

decoder-stages:
	@mkdir -p $(DEC_BUILD)/stages
	echo $(DEC_STAGES) | tr ' ' '\n' | xargs -P $(DEC_STAGE_JOBS) -I{} sh -c \
	  'sed "s/-top decoder\b/-top {}/" flow/decoder/synth.ys > $(DEC_BUILD)/stages/{}.ys && \
	   yosys -q -l $(DEC_BUILD)/stages/{}.log -p "read_slang -D SYNTHESIS --unroll-limit 100000 \
	     $(DEC_MODEL) $(DEC_RTL) $(DEC_FPGA) --blackboxed-module DP16KD --top {}; \
	     script $(DEC_BUILD)/stages/{}.ys; tee -q -o $(DEC_BUILD)/stages/{}.stat stat" > /dev/null'
	python3 flow/decoder/stage_table.py $(foreach stage,$(DEC_STAGES),$(DEC_BUILD)/stages/$(stage).stat)
