# ============================================================================
# engine.mk
# Compressor engine unit tests and out-of-context timing
# ============================================================================

ENGINE_BUILD     := $(BUILD)/engine
ENGINE_SLICE     := rtl/core/adler32_reduce.sv rtl/core/adler32_byte.sv rtl/core/result_slice.sv
ENGINE_RTL       := rtl/core/verify_pkg.sv rtl/core/engine_matcher.sv rtl/core/engine_coder.sv \
                    $(ENGINE_SLICE) rtl/core/compressor_engine.sv
ENGINE_ASIC      := rtl/cells/asic/sram_sdp.sv rtl/cells/asic/sram_tdp.sv
ENGINE_FPGA      := $(sort $(wildcard rtl/cells/fpga/*.sv))
ENGINE_TB        := tb/unit/engine/engine_tb.sv tb/unit/engine/engine_tb.cpp
ENGINE_MODEL_LIB := $(BUILD)/model/libverify_model.a
ENGINE_RUN       := python3 tb/unit/engine/run_engine_tb.py
ENGINE_SEEDS     ?= 1 2

.PHONY: engine-test engine-test-x engine-test-plant engine-test-plant-full engine-test-full engine-ooc

# Bench for one minimum match length, built from RTL in a given folder:
# engine_bench BENCH MATCH_MIN RTL_FILES
define engine_bench
	@mkdir -p $(dir $(1))
	tb/core/if_changed.sh $(1) $(3) $(ENGINE_ASIC) $(ENGINE_TB) $(ENGINE_MODEL_LIB) mk/engine.mk -- \
	  verilator --cc --exe --build -j 2 -O2 --top-module engine_tb -GMATCH_MIN=$(2) \
	    -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique --assert \
	    --Mdir $(dir $(1))obj -o $(abspath $(1)) \
	    -CFLAGS "-O2 -std=c++17 -DENGINE_MODEL -DMATCH_MIN=$(2) -I$(abspath model/include)" \
	    -LDFLAGS "$(abspath $(ENGINE_MODEL_LIB))" \
	    $(3) $(ENGINE_ASIC) $(ENGINE_TB)
endef

engine-test: model-lib
	$(call engine_bench,$(ENGINE_BUILD)/mm3/engine_tb,3,$(ENGINE_RTL))
	$(call engine_bench,$(ENGINE_BUILD)/mm4/engine_tb,4,$(ENGINE_RTL))
	$(ENGINE_RUN) --bench $(ENGINE_BUILD)/mm3/engine_tb --build $(ENGINE_BUILD)/mm3/run --min-match 3 \
	  --cases directed,back-to-back,idle-start,short,retry-wait,random,zlib
	$(ENGINE_RUN) --bench $(ENGINE_BUILD)/mm4/engine_tb --build $(ENGINE_BUILD)/mm4/run --min-match 4 \
	  --cases directed,back-to-back

# Four-state runs in Icarus with unknown checks on the outputs, because the
# head table starts unknown there. The run on the FPGA cell library must give
# the same done cycles and streams as the run on the ASIC models.
ENGINE_X_SOURCES := $(ENGINE_RTL) tb/unit/engine/engine_xbench.sv

engine-test-x:
	@mkdir -p $(ENGINE_BUILD)/x $(ENGINE_BUILD)/x-fpga
	tb/core/if_changed.sh $(ENGINE_BUILD)/x/engine_xbench.vvp $(ENGINE_X_SOURCES) $(ENGINE_ASIC) mk/engine.mk -- \
	  iverilog -g2012 -DSYNTHESIS -o $(ENGINE_BUILD)/x/engine_xbench.vvp -s engine_xbench \
	    $(ENGINE_RTL) $(ENGINE_ASIC) tb/unit/engine/engine_xbench.sv
	tb/core/if_changed.sh $(ENGINE_BUILD)/x-fpga/engine_xbench.vvp $(ENGINE_X_SOURCES) $(ENGINE_FPGA) \
	  tb/models/dp16kd.sv mk/engine.mk -- \
	  iverilog -g2012 -DSYNTHESIS -o $(ENGINE_BUILD)/x-fpga/engine_xbench.vvp -s engine_xbench \
	    $(ENGINE_RTL) $(ENGINE_FPGA) tb/models/dp16kd.sv tb/unit/engine/engine_xbench.sv
	$(ENGINE_RUN) --simulator icarus --bench $(ENGINE_BUILD)/x/engine_xbench.vvp --build $(ENGINE_BUILD)/x/run \
	  --min-match 3 --cases directed
	$(ENGINE_RUN) --simulator icarus --bench $(ENGINE_BUILD)/x-fpga/engine_xbench.vvp \
	  --build $(ENGINE_BUILD)/x-fpga/run --min-match 3 --cases directed
	cmp $(ENGINE_BUILD)/x/run/directed.results $(ENGINE_BUILD)/x-fpga/run/directed.results
	@echo "engine-test-x: FPGA cell library run is cycle-identical to the ASIC model run"

# Three copies with a planted fault each. The head table bypass is removed,
# and the streams must differ from the reference. The unknown-safe candidate
# check becomes an expression, and the four-state run must report unknowns.
# A retry is refused while a first attempt waits to start, and the stopped
# engine must deadlock in the retry-wait case. Every Adler-32 sum goes into
# the head of the trailer queue, so a short next job's sum replaces a zlib
# job's own, and the zlib case must fail. A zlib end of 97 or 98 bits is
# pushed in two words, and the zlib case must report the end words.
engine-test-plant: model-lib
	@mkdir -p $(ENGINE_BUILD)/plant $(ENGINE_BUILD)/plant-x $(ENGINE_BUILD)/plant-retry $(ENGINE_BUILD)/plant-trailer
	sed 's/assign candidate_now = bypass ? stage_index\[4\] - 12.d1 : head_data;/assign candidate_now = head_data;/' \
	  rtl/core/engine_matcher.sv > $(ENGINE_BUILD)/plant/engine_matcher.sv
	! cmp -s rtl/core/engine_matcher.sv $(ENGINE_BUILD)/plant/engine_matcher.sv
	$(call engine_bench,$(ENGINE_BUILD)/plant/engine_tb,3,rtl/core/verify_pkg.sv \
	  $(ENGINE_BUILD)/plant/engine_matcher.sv rtl/core/engine_coder.sv $(ENGINE_SLICE) rtl/core/compressor_engine.sv)
	$(ENGINE_RUN) --bench $(ENGINE_BUILD)/plant/engine_tb --build $(ENGINE_BUILD)/plant/run --min-match 3 \
	  --cases directed --expect-failure
	sed -e '/else if (stage_valid\[4\] && stage_long\[4\] && candidate_now < stage_index\[4\])/,+3c\' \
	  -e '    else candidate_valid <= stage_valid[4] \&\& stage_long[4] \&\& candidate_now < stage_index[4];' \
	  rtl/core/engine_matcher.sv > $(ENGINE_BUILD)/plant-x/engine_matcher.sv
	! cmp -s rtl/core/engine_matcher.sv $(ENGINE_BUILD)/plant-x/engine_matcher.sv
	iverilog -g2012 -DSYNTHESIS -o $(ENGINE_BUILD)/plant-x/engine_xbench.vvp -s engine_xbench \
	  rtl/core/verify_pkg.sv $(ENGINE_BUILD)/plant-x/engine_matcher.sv rtl/core/engine_coder.sv \
	  $(ENGINE_SLICE) rtl/core/compressor_engine.sv $(ENGINE_ASIC) tb/unit/engine/engine_xbench.sv
	$(ENGINE_RUN) --simulator icarus --bench $(ENGINE_BUILD)/plant-x/engine_xbench.vvp \
	  --build $(ENGINE_BUILD)/plant-x/run --min-match 3 --cases directed --expect-failure
	sed 's/assign retry_ready = .*;/assign retry_ready = load_ready;/' \
	  rtl/core/compressor_engine.sv > $(ENGINE_BUILD)/plant-retry/compressor_engine.sv
	! cmp -s rtl/core/compressor_engine.sv $(ENGINE_BUILD)/plant-retry/compressor_engine.sv
	$(call engine_bench,$(ENGINE_BUILD)/plant-retry/engine_tb,3,rtl/core/verify_pkg.sv \
	  rtl/core/engine_matcher.sv rtl/core/engine_coder.sv $(ENGINE_SLICE) $(ENGINE_BUILD)/plant-retry/compressor_engine.sv)
	$(ENGINE_RUN) --bench $(ENGINE_BUILD)/plant-retry/engine_tb --build $(ENGINE_BUILD)/plant-retry/run \
	  --min-match 3 --cases retry-wait --expect-failure
	sed 's/assign trailer_slot = .*;/assign trailer_slot = 1'"'"'b0;/' \
	  rtl/core/compressor_engine.sv > $(ENGINE_BUILD)/plant-trailer/compressor_engine.sv
	! cmp -s rtl/core/compressor_engine.sv $(ENGINE_BUILD)/plant-trailer/compressor_engine.sv
	$(call engine_bench,$(ENGINE_BUILD)/plant-trailer/engine_tb,3,rtl/core/verify_pkg.sv \
	  rtl/core/engine_matcher.sv rtl/core/engine_coder.sv $(ENGINE_SLICE) $(ENGINE_BUILD)/plant-trailer/compressor_engine.sv)
	$(ENGINE_RUN) --bench $(ENGINE_BUILD)/plant-trailer/engine_tb --build $(ENGINE_BUILD)/plant-trailer/run \
	  --min-match 3 --cases zlib --expect-failure
	@mkdir -p $(ENGINE_BUILD)/plant-ends
	sed 's/job_zlib \&\& merged_count > 7.d96)/job_zlib \&\& merged_count > 7'"'"'d98)/' \
	  rtl/core/engine_coder.sv > $(ENGINE_BUILD)/plant-ends/engine_coder.sv
	! cmp -s rtl/core/engine_coder.sv $(ENGINE_BUILD)/plant-ends/engine_coder.sv
	$(call engine_bench,$(ENGINE_BUILD)/plant-ends/engine_tb,3,rtl/core/verify_pkg.sv \
	  rtl/core/engine_matcher.sv $(ENGINE_BUILD)/plant-ends/engine_coder.sv $(ENGINE_SLICE) rtl/core/compressor_engine.sv)
	$(ENGINE_RUN) --bench $(ENGINE_BUILD)/plant-ends/engine_tb --build $(ENGINE_BUILD)/plant-ends/run \
	  --min-match 3 --cases zlib --expect-failure > $(ENGINE_BUILD)/plant-ends/run.log
	grep -m 1 "ends in 2 words, verify_model::end_words gives 3" $(ENGINE_BUILD)/plant-ends/run.log
	grep -m 1 "0 job ends of three words, 3 expected" $(ENGINE_BUILD)/plant-ends/run.log

# More planted faults, one for each of the other bench checks
engine-test-plant-full: model-lib
	tb/unit/engine/plant_checks.sh $(ENGINE_BUILD)/plant-full $(ENGINE_MODEL_LIB)

engine-test-full: model-lib
	$(call engine_bench,$(ENGINE_BUILD)/mm3/engine_tb,3,$(ENGINE_RTL))
	$(call engine_bench,$(ENGINE_BUILD)/mm4/engine_tb,4,$(ENGINE_RTL))
	$(ENGINE_RUN) --bench $(ENGINE_BUILD)/mm3/engine_tb --build $(ENGINE_BUILD)/mm3/full --min-match 3 \
	  --cases directed,back-to-back,idle-start,short,retry-wait,random-full --seed 11
	$(ENGINE_RUN) --bench $(ENGINE_BUILD)/mm4/engine_tb --build $(ENGINE_BUILD)/mm4/full --min-match 4 \
	  --cases directed,back-to-back,idle-start,short,retry-wait,random-full --seed 12

# ----------------------------------------------------------------------------
# Out-of-context synthesis and place and route on the FPGA cell library
# ----------------------------------------------------------------------------

engine-ooc:
	@mkdir -p $(ENGINE_BUILD)/ooc
	tb/core/if_changed.sh $(ENGINE_BUILD)/ooc/engine.json $(ENGINE_RTL) $(ENGINE_FPGA) mk/engine.mk -- \
	  yosys -q -l $(ENGINE_BUILD)/ooc/synth.log -p "read_slang tb/models/dp16kd.sv $(ENGINE_RTL) $(ENGINE_FPGA) \
	    --blackboxed-module DP16KD --top compressor_engine; synth_ecp5 -nowidelut -top compressor_engine \
	    -json $(ENGINE_BUILD)/ooc/engine.json; tee -o $(ENGINE_BUILD)/ooc/stat.txt stat"
	grep -E "LUT4|TRELLIS_FF|DP16KD" $(ENGINE_BUILD)/ooc/stat.txt
	$(call ooc_pnr,$(ENGINE_BUILD)/ooc,$(ENGINE_BUILD)/ooc/engine.json,67,$(ENGINE_SEEDS))

CI_TESTS  += engine-test engine-test-x engine-test-plant
FULL_RUNS += engine-test-full engine-test-plant-full
