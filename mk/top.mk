# ============================================================================
# top.mk
# Chip top level, SDRAM controller and trace capture
# ============================================================================

TOP_BUILD   := $(BUILD)/top
TOP_MODELS  := tb/unit/top/ecp5_models.sv
TOP_IVERILOG := iverilog -g2012 -Wno-timescale

.PHONY: top-lint top-sdram-sim top-sdram-plant top-sdram-pack top-sdram-ooc

# Units without primitives, each on its own, with the SDRAM link modules
TOP_LINT_UNITS   := sdram_controller trace_capture trace_fifo trace_writer resets \
                    sdram_link_pipe sdram_client_port sdram_controller_port
TOP_LINT_SOURCES  = $(foreach unit,$(TOP_LINT_UNITS),rtl/top/$(unit).sv)

top-lint:
	for source in $(TOP_LINT_SOURCES); do \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL tb/unit/top/top_lint.vlt \
	    --top-module $$(basename $$source .sv) $$source || exit 1; \
	done

CI_TESTS += top-lint

# ----------------------------------------------------------------------------
# SDRAM controller against the device model
# ----------------------------------------------------------------------------

TOP_SDRAM_RTL := rtl/top/sdram_controller.sv rtl/top/sdram_pins.sv
TOP_SDRAM_TB  := $(TOP_MODELS) tb/top/top_bench_pkg.sv tb/top/sdram_model.sv tb/unit/top/tb_sdram.sv

$(TOP_BUILD)/sdram/tb_sdram: $(TOP_SDRAM_RTL) $(TOP_SDRAM_TB)
	mkdir -p $(@D)
	$(TOP_IVERILOG) -s tb_sdram -o $@ $(TOP_SDRAM_TB) $(TOP_SDRAM_RTL)

# The first failed checks are shown too, since the summary at the end of the
# log gives only their count. A run stopped before its first turnaround case
# still shows the end of its log, where its time-out line stands.
top-sdram-sim: $(TOP_BUILD)/sdram/tb_sdram
	cd $(TOP_BUILD)/sdram && timeout 600 vvp -n tb_sdram > sim.log 2>&1 || true
	grep "^turnaround" $(TOP_BUILD)/sdram/sim.log || true
	grep -m 8 "CHECK FAILED" $(TOP_BUILD)/sdram/sim.log || true
	tail -8 $(TOP_BUILD)/sdram/sim.log
	grep -q "^PASS sdram" $(TOP_BUILD)/sdram/sim.log

# A precharge that ignores tRAS must be caught by the device model. The rule
# is taken out of the registered flag and out of the controller's own check
# of that flag, so that the precharge reaches the pins.
TOP_PLANT_RAS := s/precharge_ready <= ras_count\[bank\] <= 3.d1 && /precharge_ready <= /;s/precharge_ready != (ras_count\[bank\] == 0 && recovery_count == 0)/precharge_ready != (recovery_count == 0)/

$(TOP_BUILD)/sdram-plant/tb_sdram: $(TOP_SDRAM_RTL) $(TOP_SDRAM_TB)
	mkdir -p $(@D)
	sed '$(TOP_PLANT_RAS)' rtl/top/sdram_controller.sv > $(@D)/sdram_controller.sv
	test "$$(diff rtl/top/sdram_controller.sv $(@D)/sdram_controller.sv | grep -c '^<')" = 2
	$(TOP_IVERILOG) -s tb_sdram -o $@ $(TOP_SDRAM_TB) $(@D)/sdram_controller.sv rtl/top/sdram_pins.sv

# Read words that never return must end in the bench's time-out, which
# +limit_us brings forward from 20 ms
$(TOP_BUILD)/sdram-hang/tb_sdram: $(TOP_SDRAM_RTL) $(TOP_SDRAM_TB)
	mkdir -p $(@D)
	sed '/^      if (read_pipe\[READ_LATENCY-2\])$$/,+1d' rtl/top/sdram_controller.sv > $(@D)/sdram_controller.sv
	test "$$(diff rtl/top/sdram_controller.sv $(@D)/sdram_controller.sv | grep -c '^<')" = 2
	$(TOP_IVERILOG) -s tb_sdram -o $@ $(TOP_SDRAM_TB) $(@D)/sdram_controller.sv rtl/top/sdram_pins.sv

top-sdram-plant: $(TOP_BUILD)/sdram-plant/tb_sdram $(TOP_BUILD)/sdram-hang/tb_sdram
	cd $(TOP_BUILD)/sdram-plant && timeout 600 vvp -n tb_sdram > sim.log 2>&1 || true
	grep -q "^FAIL sdram" $(TOP_BUILD)/sdram-plant/sim.log
	grep -m 2 "SDRAM CHECK FAILED: .*tRAS" $(TOP_BUILD)/sdram-plant/sim.log
	@echo "top-sdram-plant: planted tRAS fault caught"
	cd $(TOP_BUILD)/sdram-hang && timeout 300 vvp -n tb_sdram +turnaround_only +limit_us=100 > sim.log 2>&1 || true
	! grep -q "CHECK FAILED" $(TOP_BUILD)/sdram-hang/sim.log
	grep "^FAIL sdram: time-out$$" $(TOP_BUILD)/sdram-hang/sim.log
	@echo "top-sdram-plant: read words that never return end in the time-out"

# The turnaround cases on planted controllers: a WRITE four clocks after a
# READ, and DQ held by the FPGA from its first write on, must end in a DQ
# conflict, and an idle cycle after every write must miss the shortest READ,
# after a ring WRITE and after a trace WRITE alike
TOP_TURNAROUND_PLANTS := write-after-read read-after-write idle-after-write
TOP_TURNAROUND_IDLE   := s/^  assign take = state == IDLE && !refresh_pending && pick_valid;/  assign take = state == IDLE \&\& !refresh_pending \&\& pick_valid \&\& !pin_dq_drive;/;s/^          else if (pick_valid)$$/          else if (pick_valid \&\& !pin_dq_drive)/

$(TOP_BUILD)/turnaround-write-after-read/sdram_controller.sv: rtl/top/sdram_controller.sv
	mkdir -p $(@D)
	sed 's/parameter int READ_TO_WRITE    = 5,/parameter int READ_TO_WRITE    = 4,/' $< > $@

$(TOP_BUILD)/turnaround-read-after-write/sdram_controller.sv: rtl/top/sdram_controller.sv
	mkdir -p $(@D)
	sed "/^      pin_dq_drive <= 1'b0;$$/d" $< > $@

$(TOP_BUILD)/turnaround-idle-after-write/sdram_controller.sv: rtl/top/sdram_controller.sv
	mkdir -p $(@D)
	sed '$(TOP_TURNAROUND_IDLE)' $< > $@
	test "$$(diff $< $@ | grep -c '^<')" = 2

$(TOP_BUILD)/turnaround-%/tb_sdram: $(TOP_BUILD)/turnaround-%/sdram_controller.sv $(TOP_SDRAM_TB) rtl/top/sdram_pins.sv
	! cmp -s rtl/top/sdram_controller.sv $<
	$(TOP_IVERILOG) -s tb_sdram -o $@ $(TOP_SDRAM_TB) $< rtl/top/sdram_pins.sv

TOP_TURNAROUND_CAUGHT_write-after-read := SDRAM CHECK FAILED: DQ driven by the FPGA and the device at once
TOP_TURNAROUND_CAUGHT_read-after-write := SDRAM CHECK FAILED: DQ driven by the FPGA and the device at once
TOP_TURNAROUND_CAUGHT_idle-after-write := CHECK FAILED tb .*: READ after WRITE, same bank and row: 5 clocks, the controller's shortest is 4
TOP_TURNAROUND_TRACE := CHECK FAILED tb .*: ring READ after trace WRITE, row open: 5 clocks, the controller's shortest is 4

.PHONY: top-sdram-turnaround-plant
top-sdram-turnaround-plant: $(foreach plant,$(TOP_TURNAROUND_PLANTS),$(TOP_BUILD)/turnaround-$(plant)/tb_sdram)
	@for plant in $(TOP_TURNAROUND_PLANTS); do \
	  (cd $(TOP_BUILD)/turnaround-$$plant && timeout 300 vvp -n tb_sdram +turnaround_only > sim.log 2>&1) || true; \
	done
	@$(foreach plant,$(TOP_TURNAROUND_PLANTS),\
	  grep -q "^FAIL sdram" $(TOP_BUILD)/turnaround-$(plant)/sim.log || \
	    { echo "top-sdram-turnaround-plant: FAIL, $(plant) passed"; exit 1; }; \
	  grep -m 1 "$(TOP_TURNAROUND_CAUGHT_$(plant))" $(TOP_BUILD)/turnaround-$(plant)/sim.log || \
	    { echo "top-sdram-turnaround-plant: FAIL, $(plant) failed for another reason"; exit 1; };)
	@grep -m 1 "$(TOP_TURNAROUND_TRACE)" $(TOP_BUILD)/turnaround-idle-after-write/sim.log || \
	  { echo "top-sdram-turnaround-plant: FAIL, the ring READ after a trace WRITE passed idle-after-write"; exit 1; }
	@echo "top-sdram-turnaround-plant: every planted turnaround caught"

# Every SDRAM pin register must land in its IOLOGIC: 56 registered pins and
# the clock's output cell
TOP_YOSYS_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

$(TOP_BUILD)/pack/sdram_pack_top.json: $(TOP_SDRAM_RTL) rtl/top/clocks_primitives.sv tb/unit/top/sdram_pack_top.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $(TOP_YOSYS_CELLS) rtl/top/clocks_primitives.sv \
	  $(TOP_SDRAM_RTL) tb/unit/top/sdram_pack_top.sv --top sdram_pack_top; \
	  synth_ecp5 -nowidelut -top sdram_pack_top -json $@"

top-sdram-pack: $(TOP_BUILD)/pack/sdram_pack_top.json
	grep '"sdram_' constraints/top.lpf > $(TOP_BUILD)/pack/sdram.lpf
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --lpf $(TOP_BUILD)/pack/sdram.lpf \
	  --lpf-allow-unconstrained --pack-only -l $(TOP_BUILD)/pack/pack.log > /dev/null 2>&1 \
	  || { grep -m 5 ERROR $(TOP_BUILD)/pack/pack.log; exit 1; }
	grep -E "^Info:\s+IOLOGIC:" $(TOP_BUILD)/pack/pack.log
	grep -qE "^Info:\s+IOLOGIC:\s+57/" $(TOP_BUILD)/pack/pack.log || \
	  { echo "top-sdram-pack: FAIL, not 57 IOLOGIC cells"; exit 1; }

# A control pin inverted after its output register must fail the packer, and
# control registers made fabric flops must fail the count
TOP_PLANT_INVERTED := s/} = control_pin;/} = {control_pin[23:1], !control_pin[0]};/
TOP_PLANT_FABRIC   := s/wire  \[23:0\] control_pin;/logic [23:0] control_pin;/;s/OFS1P3DX io_register (.*control_pin\[i\]));/always_ff @(posedge clk_sys) control_pin[i] <= control_in[i];/

.PHONY: top-sdram-pack-plant
top-sdram-pack-plant:
	$(call source_plant,top-sdram-pack-logic,top-sdram-pack,TOP_SDRAM_RTL,rtl/top/sdram_pins.sv,$(TOP_PLANT_INVERTED),\
	  ERROR: Failed to pack flipflop .* into IOLOGIC,TOP_BUILD=$(PLANT_BUILD)/top-sdram-pack-logic)
	$(call source_plant,top-sdram-pack-fabric,top-sdram-pack,TOP_SDRAM_RTL,rtl/top/sdram_pins.sv,$(TOP_PLANT_FABRIC),\
	  ^top-sdram-pack: FAIL$(comma) not 57 IOLOGIC cells,TOP_BUILD=$(PLANT_BUILD)/top-sdram-pack-fabric)

# A write slot opened a cycle before the spacing counter runs out must fail
# the controller's own check of its registered flags
TOP_PLANT_SLOT := /^      write_slot <= writing/s/turnaround_count <= 3.d1;/turnaround_count <= 3'd2;/

$(TOP_BUILD)/flags-plant/tb_sdram: $(TOP_SDRAM_RTL) $(TOP_SDRAM_TB)
	mkdir -p $(@D)
	sed "$(TOP_PLANT_SLOT)" rtl/top/sdram_controller.sv > $(@D)/sdram_controller.sv
	test "$$(diff rtl/top/sdram_controller.sv $(@D)/sdram_controller.sv | grep -c '^<')" = 1
	$(TOP_IVERILOG) -s tb_sdram -o $@ $(TOP_SDRAM_TB) $(@D)/sdram_controller.sv rtl/top/sdram_pins.sv

.PHONY: top-sdram-flags-plant
top-sdram-flags-plant: $(TOP_BUILD)/flags-plant/tb_sdram
	cd $(TOP_BUILD)/flags-plant && timeout 300 vvp -n tb_sdram +turnaround_only > sim.log 2>&1 || true
	! grep -q "^PASS sdram" $(TOP_BUILD)/flags-plant/sim.log
	grep -m 1 "sdram_controller: column slots differ from the state" $(TOP_BUILD)/flags-plant/sim.log
	@echo "top-sdram-flags-plant: early write slot caught"

CI_TESTS += top-sdram-sim top-sdram-plant top-sdram-turnaround-plant top-sdram-flags-plant top-sdram-pack \
            top-sdram-pack-plant

# ----------------------------------------------------------------------------
# The controller against the controller of an earlier commit, both driven by
# the SDRAM unit bench, outside CI because it reads the repository's history
# ----------------------------------------------------------------------------

TOP_SDRAM_REFERENCE ?= 72b8460
TOP_LOCKSTEP        := $(TOP_BUILD)/sdram-lockstep

# Bench with a reference controller beside the one in $(2), run in folder $(1)
define top_lockstep
	mkdir -p $(1)
	git show $(TOP_SDRAM_REFERENCE):rtl/top/sdram_controller.sv \
	  | sed 's/^module sdram_controller #(/module sdram_controller_reference #(/' > $(1)/sdram_controller_reference.sv
	grep -q "^module sdram_controller_reference #(" $(1)/sdram_controller_reference.sv
	$(TOP_IVERILOG) -DSDRAM_REFERENCE -s tb_sdram -o $(1)/tb_sdram $(TOP_SDRAM_TB) $(2) rtl/top/sdram_pins.sv \
	  $(1)/sdram_controller_reference.sv
	cd $(1) && timeout 600 vvp -n tb_sdram > sim.log 2>&1 || true
endef

.PHONY: top-sdram-lockstep top-sdram-lockstep-plant

top-sdram-lockstep:
	$(call top_lockstep,$(TOP_LOCKSTEP),rtl/top/sdram_controller.sv)
	grep "^lockstep" $(TOP_LOCKSTEP)/sim.log
	grep -m 8 "CHECK FAILED" $(TOP_LOCKSTEP)/sim.log || true
	grep -q "^lockstep: [1-9][0-9]* cycles compared with the reference controller, 0 differences$$" \
	  $(TOP_LOCKSTEP)/sim.log
	grep -q "^PASS sdram" $(TOP_LOCKSTEP)/sim.log

# Refresh a cycle early everywhere: within the device's limits, so only the
# comparison can catch it
top-sdram-lockstep-plant:
	mkdir -p $(TOP_LOCKSTEP)-plant
	sed 's/parameter int REFRESH_INTERVAL = 960,/parameter int REFRESH_INTERVAL = 959,/' \
	  rtl/top/sdram_controller.sv > $(TOP_LOCKSTEP)-plant/sdram_controller.sv
	! cmp -s rtl/top/sdram_controller.sv $(TOP_LOCKSTEP)-plant/sdram_controller.sv
	$(call top_lockstep,$(TOP_LOCKSTEP)-plant,$(TOP_LOCKSTEP)-plant/sdram_controller.sv)
	grep -m 1 "^lockstep: command is" $(TOP_LOCKSTEP)-plant/sim.log
	grep -q "^FAIL sdram" $(TOP_LOCKSTEP)-plant/sim.log
	! grep "CHECK FAILED" $(TOP_LOCKSTEP)-plant/sim.log | grep -v "differences from the reference controller"
	@echo "top-sdram-lockstep-plant: early refresh caught by the comparison alone"

FULL_RUNS += top-sdram-lockstep top-sdram-lockstep-plant

# ----------------------------------------------------------------------------
# Trace capture, FIFO and writer: five windows with every event kind, the
# coincidences of events, drops, a run restart with records in the FIFO and
# a region that fills
# ----------------------------------------------------------------------------

TOP_TRACE_RTL := rtl/top/trace_capture.sv rtl/top/trace_fifo.sv rtl/top/trace_writer.sv $(TOP_SDRAM_RTL)
TOP_TRACE_TB  := $(TOP_MODELS) tb/unit/top/sdram_model.sv tb/unit/top/tb_trace.sv

.PHONY: top-trace-sim top-trace-plant

$(TOP_BUILD)/trace/tb_trace: $(TOP_TRACE_RTL) $(TOP_TRACE_TB)
	mkdir -p $(@D)
	$(TOP_IVERILOG) -s tb_trace -o $@ $(TOP_TRACE_TB) $(TOP_TRACE_RTL)

top-trace-sim: $(TOP_BUILD)/trace/tb_trace
	cd $(TOP_BUILD)/trace && timeout 900 vvp -n tb_trace > sim.log 2>&1 || true
	grep "^window\|^span ends\|^output slots" $(TOP_BUILD)/trace/sim.log || true
	grep -m 8 "CHECK FAILED\|^FATAL: " $(TOP_BUILD)/trace/sim.log || true
	tail -2 $(TOP_BUILD)/trace/sim.log
	grep -q "^PASS trace" $(TOP_BUILD)/trace/sim.log

# Each check of the bench on a planted copy of one unit, by name: the file,
# the sed script and the failure line expected. count: retry events dropped
# without being counted; skid: a record fetched into full output slots of
# the FIFO; queue: completions with one holding place; region: a writer that
# never finds the region full; past: the same with a capture that sends 16
# records more than the region holds; restart: a window start record written
# where the pointer is; first: a records-dropped record that takes the cycle
# of the last event dropped; span: spans of 31 cycles; reset: core reset
# records a cycle late; stamp: the cycle's upper bits taken without the
# borrow of an older stamp; wait: a records-dropped record that does not
# wait for the span open at its first drop, so the region fills with a later
# cycle in it than the span's.
TOP_TRACE_PLANTS := count skid queue region past restart first span reset stamp wait

TRACE_PLANT_FILE_count   := trace_capture.sv
TRACE_PLANT_SED_count    := s/assign lost_count  = count_bits(lost);/assign lost_count  = count_bits(lost \& ~7'b1);/
TRACE_PLANT_CAUGHT_count := records and [0-9]* dropped for [0-9]* events
TRACE_PLANT_FILE_skid    := trace_fifo.sv
TRACE_PLANT_SED_skid     := s/assign advance    = fetched_valid \&\& held != 2'd2;/assign advance    = fetched_valid;/
TRACE_PLANT_CAUGHT_skid  := sparse, restart with records in the FIFO: record .* missing
TRACE_PLANT_FILE_queue   := trace_capture.sv
TRACE_PLANT_SED_queue    := s/assign full = {completion_count\[4\], place_held};/assign full = {completion_count != 0, place_held};/
TRACE_PLANT_CAUGHT_queue := coincidences and shortest spacings: records dropped
TRACE_PLANT_FILE_region  := trace_writer.sv
TRACE_PLANT_SED_region   := s/if (pointer == 23'(REGION_WORDS - 1))/if (1'b0)/
TRACE_PLANT_CAUGHT_region := REGION_FULL not set by the full region
TRACE_PLANT_FILE_past    := trace_writer.sv
TRACE_PLANT_SED_past     := $(TRACE_PLANT_SED_region)
TRACE_PLANT_FILE2_past   := trace_capture.sv
TRACE_PLANT_SED2_past    := s/WINDOW_PLACES = 22'(TRACE_RECORDS - 1);/WINDOW_PLACES = 22'(TRACE_RECORDS + 15);/
TRACE_PLANT_CAUGHT_past  := passes the end of the region
TRACE_PLANT_FILE_restart := trace_writer.sv
TRACE_PLANT_SED_restart  := s/assign pointer_clear = .*;/assign pointer_clear = 1'b0;/
TRACE_PLANT_CAUGHT_restart := window start record written at word [1-9]
TRACE_PLANT_FILE_first   := trace_capture.sv
TRACE_PLANT_SED_first    := s/drop_room <= drop_room || room_lost;/drop_room <= drop_room || room_lost; if (lost != 0) drop_stamp <= cycle[7:0];/
TRACE_PLANT_CAUGHT_first := first records-dropped record names cycle
TRACE_PLANT_FILE_span    := trace_capture.sv
TRACE_PLANT_SED_span     := s/span_count == 5'd31;/span_count == 5'd30;/
TRACE_PLANT_CAUGHT_span  := record 13@[0-9]*:.* \(missing\|not expected\)
TRACE_PLANT_FILE_reset   := trace_capture.sv
TRACE_PLANT_SED_reset    := s/reset_stamp    <= cycle\[7:0\];/reset_stamp    <= cycle[7:0] + 8'd1;/
TRACE_PLANT_CAUGHT_reset := record 14@[0-9]*:.* \(missing\|not expected\)
TRACE_PLANT_FILE_stamp   := trace_capture.sv
TRACE_PLANT_SED_stamp    := s/assign upper       = cycle\[47:8\] - 40'(stamp > cycle\[7:0\]);/assign upper       = cycle[47:8];/
TRACE_PLANT_CAUGHT_stamp := record .* \(missing\|not expected\)
TRACE_PLANT_FILE_wait    := trace_capture.sv
TRACE_PLANT_SED_wait     := s/assign drop_waits  = span_open \&\& drop_since_span;/assign drop_waits  = 1'b0;/
TRACE_PLANT_CAUGHT_wait  := region filled: first records-dropped record names cycle [0-9]*, the first event missing is of cycle

$(TOP_BUILD)/trace-plant-%/tb_trace: $(TOP_TRACE_RTL) $(TOP_TRACE_TB)
	mkdir -p $(@D)
	sed "$(TRACE_PLANT_SED_$*)" rtl/top/$(TRACE_PLANT_FILE_$*) > $(@D)/$(TRACE_PLANT_FILE_$*)
	! cmp -s rtl/top/$(TRACE_PLANT_FILE_$*) $(@D)/$(TRACE_PLANT_FILE_$*)
	$(if $(TRACE_PLANT_FILE2_$*),sed "$(TRACE_PLANT_SED2_$*)" rtl/top/$(TRACE_PLANT_FILE2_$*) > $(@D)/$(TRACE_PLANT_FILE2_$*))
	$(if $(TRACE_PLANT_FILE2_$*),! cmp -s rtl/top/$(TRACE_PLANT_FILE2_$*) $(@D)/$(TRACE_PLANT_FILE2_$*))
	$(TOP_IVERILOG) -s tb_trace -o $@ $(TOP_TRACE_TB) \
	  $(foreach source,$(TOP_TRACE_RTL),$(if $(filter $(notdir $(source)),$(TRACE_PLANT_FILE_$*) $(TRACE_PLANT_FILE2_$*)),$(@D)/$(notdir $(source)),$(source)))

top-trace-plant: $(foreach plant,$(TOP_TRACE_PLANTS),$(TOP_BUILD)/trace-plant-$(plant)/tb_trace)
	@printf '%s\n' $(TOP_TRACE_PLANTS) | xargs -P 5 -I {} \
	  sh -c 'cd $(TOP_BUILD)/trace-plant-{} && timeout 900 vvp -n tb_trace > sim.log 2>&1 || true'
	@$(foreach plant,$(TOP_TRACE_PLANTS),\
	  grep -q "^FAIL trace" $(TOP_BUILD)/trace-plant-$(plant)/sim.log || \
	    { echo "top-trace-plant: FAIL, $(plant) passed"; exit 1; }; \
	  grep -q "CHECK FAILED tb .*$(TRACE_PLANT_CAUGHT_$(plant))" $(TOP_BUILD)/trace-plant-$(plant)/sim.log || \
	    { echo "top-trace-plant: FAIL, $(plant) failed for another reason"; \
	      grep -m 3 "CHECK FAILED" $(TOP_BUILD)/trace-plant-$(plant)/sim.log; exit 1; }; \
	  echo "top-trace-plant: $(plant) caught, $$(grep -m 1 "CHECK FAILED tb .*$(TRACE_PLANT_CAUGHT_$(plant))" \
	    $(TOP_BUILD)/trace-plant-$(plant)/sim.log | cut -c1-150)";)

CI_TESTS += top-trace-sim top-trace-plant

# ----------------------------------------------------------------------------
# Trace capture alone at 67 MHz and the trace writer at 167 MHz, a third
# faster than clk_core and clk_sys, two seeds each
# ----------------------------------------------------------------------------

.PHONY: top-trace-ooc

$(TOP_BUILD)/ooc-trace-%/unit.json: rtl/top/%.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $< --top $*; synth_ecp5 -nowidelut -top $* -json $@; \
	  tee -o $(@D)/stat.txt stat"

top-trace-ooc: $(TOP_BUILD)/ooc-trace-trace_capture/unit.json $(TOP_BUILD)/ooc-trace-trace_writer/unit.json
	$(call ooc_pnr,$(TOP_BUILD)/ooc-trace-trace_capture,$<,67,$(TOP_OOC_SEEDS))
	$(call ooc_pnr,$(TOP_BUILD)/ooc-trace-trace_writer,$(word 2,$^),167,$(TOP_OOC_SEEDS))

FULL_RUNS += top-trace-ooc

# ----------------------------------------------------------------------------
# Out-of-context timing of the controller logic at 167 MHz, two seeds side
# by side. The pin registers need real pins, so they are left out here.
# ----------------------------------------------------------------------------

TOP_OOC_SEEDS ?= 1 2

$(TOP_BUILD)/ooc-sdram/sdram_controller.json: rtl/top/sdram_controller.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang rtl/top/sdram_controller.sv --top sdram_controller; \
	  synth_ecp5 -nowidelut -top sdram_controller -json $@; tee -o $(@D)/stat.txt stat"

top-sdram-ooc: $(TOP_BUILD)/ooc-sdram/sdram_controller.json
	$(call ooc_pnr,$(TOP_BUILD)/ooc-sdram,$<,167,$(TOP_OOC_SEEDS))

FULL_RUNS += top-sdram-ooc

# ----------------------------------------------------------------------------
# Chip top level out of reset, in Verilator because the core needs it
# ----------------------------------------------------------------------------

TOP_CHIP_RTL = $(sort $(wildcard rtl/cells/fpga/*.sv)) rtl/core/verify_pkg.sv \
               $(filter-out rtl/core/verify_pkg.sv,$(sort $(wildcard rtl/core/*.sv))) \
               rtl/top/hif_pkg.sv \
               $(filter-out rtl/top/hif_pkg.sv rtl/top/clocks_primitives.sv,$(sort $(wildcard rtl/top/*.sv)))
TOP_CHIP_TB  := $(TOP_MODELS) tb/models/dp16kd.sv tb/unit/top/tb_top.sv
TOP_VFLAGS   := --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -O1

.PHONY: top-chip-sim top-chip-plant

$(TOP_BUILD)/chip/tb_top: $(TOP_CHIP_RTL) $(TOP_CHIP_TB)
	mkdir -p $(@D)
	verilator $(TOP_VFLAGS) --top-module tb_top --Mdir $(@D)/obj $(TOP_CHIP_TB) $(TOP_CHIP_RTL) \
	  -o ../tb_top > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

top-chip-sim: $(TOP_BUILD)/chip/tb_top
	timeout 600 $< > $(TOP_BUILD)/chip/sim.log 2>&1 || true
	grep -m 20 -E "^(PASS|FAIL|CHECK FAILED)" $(TOP_BUILD)/chip/sim.log
	grep -q "^PASS top" $(TOP_BUILD)/chip/sim.log

# A core reset that ignores the reset request must be caught
$(TOP_BUILD)/chip-plant/tb_top: $(TOP_CHIP_RTL) $(TOP_CHIP_TB)
	mkdir -p $(@D)
	sed "s/release_meta   <= !core_reset_request;/release_meta   <= 1'b1;/" \
	  rtl/top/resets.sv > $(@D)/resets.sv
	! cmp -s rtl/top/resets.sv $(@D)/resets.sv
	verilator $(TOP_VFLAGS) --top-module tb_top --Mdir $(@D)/obj $(TOP_CHIP_TB) \
	  $(filter-out rtl/top/resets.sv,$(TOP_CHIP_RTL)) $(@D)/resets.sv \
	  -o ../tb_top > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

top-chip-plant: $(TOP_BUILD)/chip-plant/tb_top
	timeout 600 $< > $(TOP_BUILD)/chip-plant/sim.log 2>&1 || true
	grep -q "^FAIL top" $(TOP_BUILD)/chip-plant/sim.log
	grep -m 2 "CHECK FAILED" $(TOP_BUILD)/chip-plant/sim.log
	@echo "top-chip-plant: planted reset fault caught"

CI_TESTS += top-chip-sim top-chip-plant

# ----------------------------------------------------------------------------
# PLL, resets and SDRAM pins placed and routed on the board pins: nextpnr
# must derive the four PLL clocks, and the phases must reach the bitstream
# ----------------------------------------------------------------------------

TOP_CLOCKS_RTL := rtl/top/clocks_primitives.sv rtl/top/clocks.sv rtl/top/resets.sv $(TOP_SDRAM_RTL) \
                  tb/unit/top/clocks_pnr_top.sv

.PHONY: top-clocks-pnr

$(TOP_BUILD)/clocks-pnr/top.json: $(TOP_CLOCKS_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $(TOP_YOSYS_CELLS) $(TOP_CLOCKS_RTL) --top clocks_pnr_top; \
	  synth_ecp5 -nowidelut -top clocks_pnr_top -json $@"

top-clocks-pnr: $(TOP_BUILD)/clocks-pnr/top.json
	grep -E '"(clk_ref|button_n|led|sdram_)' constraints/top.lpf > $(TOP_BUILD)/clocks-pnr/top.lpf
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --lpf $(TOP_BUILD)/clocks-pnr/top.lpf \
	  --placer static --seed 1 --textcfg $(TOP_BUILD)/clocks-pnr/top.config \
	  -l $(TOP_BUILD)/clocks-pnr/nextpnr.log > /dev/null 2>&1 \
	  || { grep -m 5 ERROR $(TOP_BUILD)/clocks-pnr/nextpnr.log; exit 1; }
	$(MAKE) --no-print-directory top-clocks-check

# Clocks, phases and pin registers from the log and configuration in
# TOP_CLOCKS_DIR, then the bitstream
TOP_CLOCKS_DIR ?= $(TOP_BUILD)/clocks-pnr

.PHONY: top-clocks-check
top-clocks-check:
	grep "Derived frequency" $(TOP_CLOCKS_DIR)/nextpnr.log
	for clock in "125.0 MHz for net clk_sys" "125.0 MHz for net clk_sdram" "50.0 MHz for net clk_core" \
	             "125.0 MHz for net clk_tx90"; do \
	  grep -q "Derived frequency constraint of $$clock" $(TOP_CLOCKS_DIR)/nextpnr.log || \
	    { echo "top-clocks-pnr: FAIL, no derived frequency of $$clock"; exit 1; }; \
	done
	grep -E "word: CLKO(P|S|S2|S3)_(C|F)PHASE" $(TOP_CLOCKS_DIR)/top.config | tr '\n' ' '; echo
	for word in "CLKOS_CPHASE 0000100" "CLKOS_FPHASE 010" "CLKOS3_CPHASE 0000011"; do \
	  grep -q "word: $$word" $(TOP_CLOCKS_DIR)/top.config || \
	    { echo "top-clocks-pnr: FAIL, no PLL word $$word"; exit 1; }; \
	done
	grep -qE "^Info:\s+IOLOGIC:\s+57/" $(TOP_CLOCKS_DIR)/nextpnr.log || \
	  { echo "top-clocks-pnr: FAIL, not 57 IOLOGIC cells"; exit 1; }
	ecppack $(TOP_CLOCKS_DIR)/top.config $(TOP_CLOCKS_DIR)/top.bit

# The checks on copies of the routed log and configuration, each with one
# planted fault: clk_core derived at 62.5 MHz, CLKOS one VCO period late, a
# pin register outside its IOLOGIC and an arc from a wire that does not exist
TOP_CLOCKS_PLANTS := core phase iologic arc

.PHONY: top-clocks-plant
top-clocks-plant: top-clocks-pnr
	@for plant in $(TOP_CLOCKS_PLANTS); do \
	  mkdir -p $(PLANT_BUILD)/clocks-$$plant/routed; \
	  cp $(TOP_BUILD)/clocks-pnr/nextpnr.log $(TOP_BUILD)/clocks-pnr/top.config $(PLANT_BUILD)/clocks-$$plant/routed/; \
	done
	sed -i 's/constraint of 50.0 MHz for net clk_core/constraint of 62.5 MHz for net clk_core/' \
	  $(PLANT_BUILD)/clocks-core/routed/nextpnr.log
	sed -i 's/word: CLKOS_CPHASE 0000100/word: CLKOS_CPHASE 0000101/' $(PLANT_BUILD)/clocks-phase/routed/top.config
	sed -i -E 's/^(Info:\s+IOLOGIC:\s+)57/\156/' $(PLANT_BUILD)/clocks-iologic/routed/nextpnr.log
	sed -i '0,/^arc: /s/^arc: \([^ ]*\) .*/arc: \1 PLANTED_WIRE/' $(PLANT_BUILD)/clocks-arc/routed/top.config
	@for plant in $(TOP_CLOCKS_PLANTS); do \
	  if cmp -s $(TOP_BUILD)/clocks-pnr/nextpnr.log $(PLANT_BUILD)/clocks-$$plant/routed/nextpnr.log && \
	     cmp -s $(TOP_BUILD)/clocks-pnr/top.config $(PLANT_BUILD)/clocks-$$plant/routed/top.config; then \
	    echo "plant clocks-$$plant: FAIL, not planted"; exit 1; fi; \
	done
	$(call check_plant,clocks-core,$(MAKE) --no-print-directory top-clocks-check TOP_CLOCKS_DIR=$(PLANT_BUILD)/clocks-core/routed,\
	  ^top-clocks-pnr: FAIL$(comma) no derived frequency of 50.0 MHz for net clk_core)
	$(call check_plant,clocks-phase,$(MAKE) --no-print-directory top-clocks-check TOP_CLOCKS_DIR=$(PLANT_BUILD)/clocks-phase/routed,\
	  ^top-clocks-pnr: FAIL$(comma) no PLL word CLKOS_CPHASE 0000100)
	$(call check_plant,clocks-iologic,$(MAKE) --no-print-directory top-clocks-check TOP_CLOCKS_DIR=$(PLANT_BUILD)/clocks-iologic/routed,\
	  ^top-clocks-pnr: FAIL$(comma) not 57 IOLOGIC cells)
	$(call check_plant,clocks-arc,$(MAKE) --no-print-directory top-clocks-check TOP_CLOCKS_DIR=$(PLANT_BUILD)/clocks-arc/routed,\
	  has no driver named PLANTED_WIRE)

CI_TESTS += top-clocks-pnr top-clocks-plant
