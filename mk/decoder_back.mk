# ============================================================================
# decoder_back.mk
# Decoder back end alone: bench, planted faults, out-of-context timing
# ============================================================================

BACK_BUILD   := $(BUILD)/decoder-back
BACK_RTL     := rtl/core/verify_pkg.sv rtl/core/decoder_queue.sv rtl/core/decoder_copy.sv \
                rtl/core/decoder_history.sv rtl/core/decoder_data.sv rtl/core/decoder_back.sv
BACK_BENCH   := tb/unit/decoder/back_bench.sv
BACK_SEEDS   ?= 1 2 3
BACK_JOBS    ?= 300
BACK_FLAGS   := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
                --x-assign unique --x-initial unique --top-module back_bench

.PHONY: decoder-back-lint decoder-back-sim decoder-back-plant decoder-back-synth decoder-back-ooc

CI_TESTS  += decoder-back-lint decoder-back-sim
FULL_RUNS += decoder-back-plant decoder-back-ooc

# ----------------------------------------------------------------------------
# Lint and bench
# ----------------------------------------------------------------------------

decoder-back-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	  -Wno-ALWCOMBORDER --top-module decoder_back $(BACK_RTL) $(DEC_ASIC)

# Bench run on one RTL folder: back_run FOLDER, RTL FILES, SEEDS
define back_run
	@mkdir -p $(1)
	tb/core/if_changed.sh $(1)/obj/Vback_bench $(2) $(DEC_ASIC) $(BACK_BENCH) mk/decoder_back.mk -- \
	  verilator $(BACK_FLAGS) -Mdir $(1)/obj $(2) $(DEC_ASIC) $(BACK_BENCH) > $(1)/build.log 2>&1
	@status=0; for seed in $(3); do \
	  $(1)/obj/Vback_bench +seed=$$seed +jobs=$(BACK_JOBS) > $(1)/seed-$$seed.log 2>&1 || true; \
	  grep -v "^- " $(1)/seed-$$seed.log | head -n 8 || true; \
	  if ! grep -q "^PASS$$" $(1)/seed-$$seed.log || grep -q "^%Error" $(1)/seed-$$seed.log; then \
	    status=1; fi; \
	done; exit $$status
endef

decoder-back-sim:
	$(call back_run,$(BACK_BUILD)/sim,$(BACK_RTL),$(BACK_SEEDS))

# ----------------------------------------------------------------------------
# Planted faults: each copy of the RTL carries one, and the bench must fail
# ----------------------------------------------------------------------------

# bypass: the byte two cycles back is taken from three cycles back
# verdict: the verdict comes one cycle early
# matches: the copy stage takes a third match in a cycle
# own: a byte of the cycle is taken from the lane that its own source names
# history: every bank is read, also at positions not yet written
BACK_PLANTS := bypass:decoder_data.sv verdict:decoder_data.sv matches:decoder_copy.sv \
               own:decoder_data.sv history:decoder_copy.sv

define BACK_PLANTING
sed -i 's/CHOICE_OLDER + source\]}}  & older_data/CHOICE_OLDER + source]}}  \& oldest_data/' \
  $(BACK_BUILD)/plant-bypass/rtl/decoder_data.sv
sed -i 's/verdict_valid       <= verdict_next;/verdict_valid       <= out_last;/' \
  $(BACK_BUILD)/plant-verdict/rtl/decoder_data.sv
sed -i "s/match_base) <= 3'd2;/match_base) <= 3'd3;/" \
  $(BACK_BUILD)/plant-matches/rtl/decoder_copy.sv
sed -i 's/if (lane_type\[lane\] == SOURCE_OWN) begin/if (1'"'"'b0) begin/' \
  $(BACK_BUILD)/plant-own/rtl/decoder_data.sv
sed -i 's/= match_valid\[m\] \&\& !reach\[12\] \&\& (reach\[11:3\] != .0 || step < reach\[2:0\]);/= match_valid[m];/' \
  $(BACK_BUILD)/plant-history/rtl/decoder_copy.sv
endef

decoder-back-plant:
	$(call dec_plant,decoder-back-plant,$(BACK_BUILD),$(BACK_RTL),$(BACK_PLANTS),$(BACK_PLANTING),\
	  verilator $(BACK_FLAGS) -Mdir $(BACK_BUILD)/plant-$$plant/obj $$files $(DEC_ASIC) $(BACK_BENCH),\
	  $(BACK_BUILD)/plant-$$plant/obj/Vback_bench +seed=1 +jobs=100,\
	  ^PASS$$)

# ----------------------------------------------------------------------------
# Out-of-context synthesis and placement, seeds side by side
# ----------------------------------------------------------------------------

BACK_OOC := $(BACK_BUILD)/ooc

# The decoder's own synthesis steps, with the back end as the top module
decoder-back-synth:
	@mkdir -p $(BACK_OOC)
	sed 's/-top decoder\b/-top decoder_back/' flow/decoder/synth.ys > $(BACK_OOC)/synth.ys
	tb/core/if_changed.sh $(BACK_OOC)/decoder_back.json $(BACK_RTL) $(DEC_FPGA) $(DEC_MODEL) \
	  $(BACK_OOC)/synth.ys flow/decoder/abc_fast.sh mk/decoder_back.mk -- \
	  env TMPDIR=/tmp yosys -q -l $(BACK_OOC)/synth.log -p "read_slang -D SYNTHESIS --unroll-limit 100000 \
	    $(DEC_MODEL) $(BACK_RTL) $(DEC_FPGA) --blackboxed-module DP16KD --top decoder_back; \
	    script $(BACK_OOC)/synth.ys; write_json $(BACK_OOC)/decoder_back.json; \
	    tee -o $(BACK_OOC)/stat.txt stat"
	grep -E "LUT4|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|CCU2C" $(BACK_OOC)/stat.txt

decoder-back-ooc: decoder-back-synth
	$(call ooc_pnr,$(BACK_OOC),$(BACK_OOC)/decoder_back.json,67,$(DEC_SEEDS))
