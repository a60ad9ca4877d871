# ============================================================================
# full.mk
# Whole-design synthesis, place and route, packing and checks
# ============================================================================

FULL_TOP      := verify_top
FULL_SOURCES   := $(sort $(wildcard rtl/cells/fpga/*.sv)) $(sort $(wildcard rtl/core/*.sv)) $(sort $(wildcard rtl/top/*.sv))
FULL_LPF      := constraints/top.lpf
FULL_FLOORPLAN := constraints/floorplan.txt
FULL_SEED     := 1
FULL_SEEDS    := 1 2 3 4
FULL_DEVICE   := --85k --package CABGA381 --speed 8

# Stock synthesis by default; FULL_SYNTH_SCRIPT=flow/synth_quick.tcl gives
# the reduced-effort netlist that CI checks
FULL_SYNTH_SCRIPT ?= flow/synth.tcl

# BUILD_ID of an image: the first 16 hexadecimal digits of the SHA-1 of the
# RTL sources in the order synthesis reads them. It changes with every
# source, and so with every synthesis key below.
RTL_KEY := $(shell cat $(FULL_SOURCES) | sha1sum | cut -c1-16)

# Stages are keyed by the content of their inputs, not by file dates
FULL_SYNTH_KEY := $(shell cat $(FULL_SOURCES) $(FULL_SYNTH_SCRIPT) flow/decoder/abc_fast.sh | sha1sum | cut -c1-12)
FULL_PNR_KEY   := $(shell cat $(FULL_SOURCES) $(FULL_SYNTH_SCRIPT) flow/decoder/abc_fast.sh $(FULL_LPF) \
                    $(FULL_FLOORPLAN) flow/floorplan.py | sha1sum | cut -c1-12)
FULL_SYNTH_DIR = $(BUILD)/full/synth-$(FULL_SYNTH_KEY)
FULL_PNR_DIR   = $(BUILD)/full/pnr-$(FULL_PNR_KEY)

.PHONY: full-synth full-pnr full-pack full-check full-check-plant full-run ci-synth ci-pins ci-pack

# Synthesis
full-synth: $(FULL_SYNTH_DIR)/$(FULL_TOP).json

$(BUILD)/full/synth-%/$(FULL_TOP).json:
	mkdir -p $(@D)
	FULL_SOURCES="$(FULL_SOURCES)" FULL_TOP=$(FULL_TOP) FULL_OUT=$@ FULL_BUILD_ID=$(RTL_KEY) \
	  yosys -l $(@D)/synth.log -c $(FULL_SYNTH_SCRIPT) > /dev/null

# Place and route, one process per seed; the status is kept for the check.
# The pre-place script puts the host interface and the SDRAM controller in
# their regions and prints its counts to floorplan.log. The detailed net
# timings give the routed delay of every link connection, and the SDF every
# cell and route delay for the ten worst paths per clock.
full-pnr: $(foreach seed,$(FULL_SEEDS),$(FULL_PNR_DIR)/seed$(seed)/status)

$(FULL_PNR_DIR)/seed%/status: $(FULL_SYNTH_DIR)/$(FULL_TOP).json
	mkdir -p $(@D)
	set +e; FLOORPLAN=$(FULL_FLOORPLAN) nextpnr-ecp5 $(FULL_DEVICE) --json $< --lpf $(FULL_LPF) \
	  --placer static --seed $* --threads 1 --pre-place flow/floorplan.py \
	  --textcfg $(@D)/$(FULL_TOP).config --report $(@D)/report.json --detailed-timing-report \
	  --write $(@D)/placed.json --sdf $(@D)/routed.sdf -l $(@D)/nextpnr.log > $(@D)/floorplan.log 2> /dev/null; \
	  echo $$? > $@

# Bitstream from the committed seed
full-pack: $(FULL_PNR_DIR)/seed$(FULL_SEED)/$(FULL_TOP).bit

# Packed whenever routing wrote a configuration; timing is judged by full-check
$(FULL_PNR_DIR)/seed$(FULL_SEED)/$(FULL_TOP).bit: $(FULL_PNR_DIR)/seed$(FULL_SEED)/status
	test -s $(@D)/$(FULL_TOP).config || { echo "full-pack: seed $(FULL_SEED) wrote no configuration"; exit 1; }
	ecppack --compress $(@D)/$(FULL_TOP).config $@

full-check: full-pnr
	python3 flow/full_check.py --dir $(FULL_PNR_DIR) --seeds "$(FULL_SEEDS)" \
	  --committed $(FULL_SEED) --lpf $(FULL_LPF) --crossings constraints/crossings.txt \
	  --floorplan $(FULL_FLOORPLAN) --worst 10 --png $(FULL_PNR_DIR)/placement.png

# The floorplan checks on planted faults in copies of the committed seed's
# files: the detailed net timings left out, one link register turned into a
# LUT, one link route made longer than the clk_sys period, and a unit's
# cells moved out of its region. The worst path lists on a route 1 ns longer
# in the SDF than nextpnr timed it, on no SDF, on an SDF line they cannot
# read and on a report without detailed net timings. Each must fail with its
# own message.
FULL_PLANT_DIR = $(FULL_PNR_DIR)/plant
FULL_PLANT_CHECK = python3 flow/full_check.py --seeds $(FULL_SEED) --committed $(FULL_SEED) --lpf $(FULL_LPF) \
  --crossings constraints/crossings.txt --floorplan $(FULL_FLOORPLAN)

full-check-plant: full-pnr
	for plant in timings logic delay region paths sdf unparsed detail; do \
	  mkdir -p $(FULL_PLANT_DIR)/$$plant/seed$(FULL_SEED); \
	  cp $(FULL_PNR_DIR)/seed$(FULL_SEED)/{status,nextpnr.log,placed.json,report.json} $(FULL_PLANT_DIR)/$$plant/seed$(FULL_SEED)/; \
	done
	for plant in paths sdf unparsed detail; do \
	  cp $(FULL_PNR_DIR)/seed$(FULL_SEED)/routed.sdf $(FULL_PLANT_DIR)/$$plant/seed$(FULL_SEED)/; \
	done
	python3 flow/full_check_plant.py $(FULL_PLANT_DIR) $(FULL_SEED) $(FULL_FLOORPLAN)
	! $(FULL_PLANT_CHECK) --dir $(FULL_PLANT_DIR)/timings --png $(FULL_PLANT_DIR)/timings.png > $(FULL_PLANT_DIR)/timings.log 2>&1
	grep "no detailed_net_timings section" $(FULL_PLANT_DIR)/timings.log
	! $(FULL_PLANT_CHECK) --dir $(FULL_PLANT_DIR)/logic --png $(FULL_PLANT_DIR)/logic.png > $(FULL_PLANT_DIR)/logic.log 2>&1
	grep " LOGIC " $(FULL_PLANT_DIR)/logic.log
	! $(FULL_PLANT_CHECK) --dir $(FULL_PLANT_DIR)/delay --png $(FULL_PLANT_DIR)/delay.png > $(FULL_PLANT_DIR)/delay.log 2>&1
	grep " OVER " $(FULL_PLANT_DIR)/delay.log
	! $(FULL_PLANT_CHECK) --dir $(FULL_PLANT_DIR)/region --png $(FULL_PLANT_DIR)/region.png > $(FULL_PLANT_DIR)/region.log 2>&1
	grep "NOT APPLIED" $(FULL_PLANT_DIR)/region.log
	! $(FULL_PLANT_CHECK) --worst 10 --dir $(FULL_PLANT_DIR)/paths --png $(FULL_PLANT_DIR)/paths.png > $(FULL_PLANT_DIR)/paths.log 2>&1
	grep "DISAGREES.*nextpnr's fmax" $(FULL_PLANT_DIR)/paths.log
	! $(FULL_PLANT_CHECK) --worst 10 --dir $(FULL_PLANT_DIR)/sdf --png $(FULL_PLANT_DIR)/sdf.png > $(FULL_PLANT_DIR)/sdf.log 2>&1
	grep "routed.sdf missing" $(FULL_PLANT_DIR)/sdf.log
	! $(FULL_PLANT_CHECK) --worst 10 --dir $(FULL_PLANT_DIR)/unparsed --png $(FULL_PLANT_DIR)/unparsed.png > $(FULL_PLANT_DIR)/unparsed.log 2>&1
	grep "unparsed line" $(FULL_PLANT_DIR)/unparsed.log
	! $(FULL_PLANT_CHECK) --worst 10 --dir $(FULL_PLANT_DIR)/detail --png $(FULL_PLANT_DIR)/detail.png > $(FULL_PLANT_DIR)/detail.log 2>&1
	grep "no detailed_net_timings section" $(FULL_PLANT_DIR)/detail.log
	@echo "full-check-plant: each planted fault fails the floorplan or worst path checks"

FULL_RUNS += full-check-plant

# The worst path lists on the two-clock design, and the four faults above in
# copies of its first seed
WORST_BUILD := $(BUILD)/worst-paths
WORST_CHECK = python3 flow/full_check.py --seeds "1 2" --committed 1 --lpf $(FLOW_CASES)/pair.lpf \
  --crossings $(FLOW_CASES)/crossings_good.txt --worst 10

$(WORST_BUILD)/good/seed%/status: $(FLOW_BUILD)/pair.json $(FLOW_CASES)/pair.lpf
	mkdir -p $(@D)
	set +e; nextpnr-ecp5 $(FULL_DEVICE) --json $< --lpf $(FLOW_CASES)/pair.lpf --placer static --seed $* \
	  --report $(@D)/report.json --detailed-timing-report --write $(@D)/placed.json --sdf $(@D)/routed.sdf \
	  -l $(@D)/nextpnr.log > /dev/null 2>&1; echo $$? > $@

.PHONY: worst-paths-plant
worst-paths-plant: $(WORST_BUILD)/good/seed1/status $(WORST_BUILD)/good/seed2/status
	$(WORST_CHECK) --dir $(WORST_BUILD)/good --png $(WORST_BUILD)/good.png > $(WORST_BUILD)/good.log
	grep "agree with nextpnr" $(WORST_BUILD)/good.log
	for plant in paths sdf unparsed detail; do rm -rf $(WORST_BUILD)/$$plant; cp -r $(WORST_BUILD)/good $(WORST_BUILD)/$$plant; done
	python3 flow/worst_paths_plant.py $(WORST_BUILD) 1
	! $(WORST_CHECK) --dir $(WORST_BUILD)/paths --png $(WORST_BUILD)/paths.png > $(WORST_BUILD)/paths.log 2>&1
	grep "DISAGREES.*nextpnr's fmax" $(WORST_BUILD)/paths.log
	! $(WORST_CHECK) --dir $(WORST_BUILD)/sdf --png $(WORST_BUILD)/sdf.png > $(WORST_BUILD)/sdf.log 2>&1
	grep "routed.sdf missing" $(WORST_BUILD)/sdf.log
	! $(WORST_CHECK) --dir $(WORST_BUILD)/unparsed --png $(WORST_BUILD)/unparsed.png > $(WORST_BUILD)/unparsed.log 2>&1
	grep "unparsed line" $(WORST_BUILD)/unparsed.log
	! $(WORST_CHECK) --dir $(WORST_BUILD)/detail --png $(WORST_BUILD)/detail.png > $(WORST_BUILD)/detail.log 2>&1
	grep "no detailed_net_timings section" $(WORST_BUILD)/detail.log
	@echo "worst-paths-plant: the lists agree with nextpnr on both seeds and each planted fault fails"

CI_TESTS += worst-paths-plant

# Whole flow; seeds run side by side, and the check runs even when a seed
# fails so that its figures are kept
full-run: full-synth
	$(MAKE) -j4 full-pnr
	status=0; $(MAKE) full-check || status=1; $(MAKE) full-pack || status=1; exit $$status

FULL_RUNS += full-run

# CI: reduced-effort synthesis of the whole design, pin check and packing
# for the device, built by the synthesis rule above with the quick script
CI_SYNTH_KEY := $(shell cat $(FULL_SOURCES) flow/synth_quick.tcl flow/decoder/abc_fast.sh | sha1sum | cut -c1-12)
CI_SYNTH_DIR = $(BUILD)/full/synth-$(CI_SYNTH_KEY)

ci-synth: $(CI_SYNTH_DIR)/$(FULL_TOP).json

$(CI_SYNTH_DIR)/$(FULL_TOP).json: override FULL_SYNTH_SCRIPT = flow/synth_quick.tcl

ci-pins: $(CI_SYNTH_DIR)/$(FULL_TOP).json
	python3 flow/pins_check.py --json $< --top $(FULL_TOP) --lpf $(FULL_LPF)

ci-pack: $(CI_SYNTH_DIR)/$(FULL_TOP).json
	nextpnr-ecp5 $(FULL_DEVICE) --json $< --lpf $(FULL_LPF) --pack-only \
	  -l $(CI_SYNTH_DIR)/pack.log > /dev/null 2>&1 \
	  || { tail -20 $(CI_SYNTH_DIR)/pack.log; exit 1; }
	grep -A30 "Device utilisation" $(CI_SYNTH_DIR)/pack.log | grep -E "TRELLIS_(COMB|FF|IO)|DP16KD|EHXPLLL"

# Pin check on the elaborated top level alone, for quick reruns
ci-pins-elaborated:
	mkdir -p $(BUILD)/full/elaborated
	yosys -q -p "read_slang -D SYNTHESIS --unroll-limit 100000 $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  tb/models/dp16kd.sv $(FULL_SOURCES) --top $(FULL_TOP) --blackboxed-module DP16KD; \
	  write_json $(BUILD)/full/elaborated/$(FULL_TOP).json"
	python3 flow/pins_check.py --json $(BUILD)/full/elaborated/$(FULL_TOP).json --top $(FULL_TOP) --lpf $(FULL_LPF)

CI_TESTS += ci-synth ci-pins ci-pack
