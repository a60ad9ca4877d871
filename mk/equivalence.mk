# ============================================================================
# equivalence.mk
# Rewritten modules against their release source
# ============================================================================

EQUIV_BUILD := $(BUILD)/equivalence
EQUIV_BASE  ?= v1.0
EQUIV_READ  := read_slang -D SYNTHESIS --unroll-limit 100000
EQUIV_LIMIT ?= 1800

.PHONY: equivalence equivalence-plant

# Release sources of the rewritten modules
define equiv_base
	@mkdir -p $(EQUIV_BUILD)/base
	git show $(EQUIV_BASE):rtl/top/trace_fifo.sv > $(EQUIV_BUILD)/base/trace_fifo.sv
endef

# Miter of two versions and its sequential proof in ABC:
# equiv_check FOLDER, TOP, OLD FILES, NEW FILES, proved or refuted
# clk2fflogic turns clocks and asynchronous resets into ordinary inputs, so
# the proof covers every interleaving of the trace FIFO's two clocks. Constant
# x bits and initial values are set to zero alike on both sides.
# Signal correspondence (&scorr) comes before dprove, because dprove alone did
# not finish its cleanup on the FIFO's 528,084 latches in 6 minutes. A miter
# that &scorr empties is closed by a combinational check (UNSATISFIABLE).
EQUIV_proved  := ^(Networks are equivalent|UNSATISFIABLE)
EQUIV_refuted := ^(Networks are not equivalent|SATISFIABLE)

define equiv_check
	@mkdir -p $(1)
	yosys -q -l $(1)/miter.log -p "$(EQUIV_READ) $(3) --top $(2); proc; flatten; rename $(2) gold; \
	  design -stash gold; $(EQUIV_READ) $(4) --top $(2); proc; flatten; rename $(2) gate; design -stash gate; \
	  design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
	  miter -equiv -flatten gold gate miter; hierarchy -top miter; memory_map; opt_clean; clk2fflogic; \
	  techmap; dffunmap; opt_clean; setundef -zero -init; aigmap; write_aiger -zinit $(1)/miter.aig" \
	  > $(1)/miter.out 2>&1 || { tail -5 $(1)/miter.out; exit 1; }
	timeout $(EQUIV_LIMIT) yosys-abc -c "read_aiger $(1)/miter.aig; print_stats; &get -n; &scorr; &put; \
	  print_stats; dprove -v" > $(1)/proof.log 2>&1 || true
	@sed 's/\x1b\[[0-9;]*m//g' $(1)/proof.log | grep -E "i/o =|$(EQUIV_proved)|$(EQUIV_refuted)|asserted in frame" || true
	@grep -Eq "$(EQUIV_$(5))" $(1)/proof.log || { echo "equivalence: $(2) not $(5)"; exit 1; }
endef

equivalence:
	$(equiv_base)
	$(call equiv_check,$(EQUIV_BUILD)/trace_fifo,trace_fifo,$(EQUIV_BUILD)/base/trace_fifo.sv,\
	  rtl/top/trace_fifo.sv,proved)
	@echo "equivalence: trace_fifo matches $(EQUIV_BASE) cycle for cycle"

# Planted difference: the FIFO drops its fetched word on read_ready instead
# of when the word moves out
equivalence-plant:
	$(equiv_base)
	@mkdir -p $(EQUIV_BUILD)/plant
	sed 's/end else if (advance) begin/end else if (read_ready) begin/' rtl/top/trace_fifo.sv \
	  > $(EQUIV_BUILD)/plant/trace_fifo.sv
	! cmp -s rtl/top/trace_fifo.sv $(EQUIV_BUILD)/plant/trace_fifo.sv
	$(call equiv_check,$(EQUIV_BUILD)/plant-trace_fifo,trace_fifo,$(EQUIV_BUILD)/base/trace_fifo.sv,\
	  $(EQUIV_BUILD)/plant/trace_fifo.sv,refuted)
	@echo "equivalence-plant: the planted difference is found"
