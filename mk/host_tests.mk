# ============================================================================
# host_tests.mk
# Unit tests of the host program's codec and link
# ============================================================================

HOST_UNIT_BUILD   := $(BUILD)/host-unit
HOST_UNIT_PLANTS  := $(BUILD)/host-unit-plants
HOST_UNIT_TESTS   := $(sort $(wildcard host/tests/*.cpp))
HOST_UNIT_HEADERS := $(sort $(wildcard host/tests/*.h))

# The program's sources and flags from lab.mk, which is read after this
# file, so these are expanded late. Its main is left out for the tests' own.
HOST_UNIT_PROGRAM  = $(filter-out host/src/main.cpp,$(LAB_SOURCES))

.PHONY: host-unit host-unit-plant
CI_TESTS += host-unit host-unit-plant

# Build against the program sources in a folder:
# host_unit_build OUTPUT, SOURCE FOLDER[, MORE TEST SOURCES]
define host_unit_build
	@mkdir -p $(1)
	@tb/core/if_changed.sh $(1)/host_unit $(HOST_UNIT_TESTS) $(3) $(HOST_UNIT_HEADERS) \
	  $(patsubst host/src/%,$(2)/%,$(HOST_UNIT_PROGRAM) $(LAB_HEADERS)) $(MODEL_HEADERS) $(MODEL_LIB) -- \
	  g++ -I$(2) $(LAB_CXXFLAGS) -Ihost/tests $(HOST_UNIT_TESTS) $(3) \
	    $(patsubst host/src/%,$(2)/%,$(HOST_UNIT_PROGRAM)) $(MODEL_LIB) -lz -o $(1)/host_unit
endef

host-unit: model-lib
	$(call host_unit_build,$(HOST_UNIT_BUILD),host/src)
	$(HOST_UNIT_BUILD)/host_unit | tee $(HOST_UNIT_BUILD)/host-unit.log

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# A planted build must fail its run on the failure line of the test named:
# host_unit_caught NAME, TEST
define host_unit_caught
	@if $(HOST_UNIT_PLANTS)/$(1)/host_unit > $(HOST_UNIT_PLANTS)/$(1)/host-unit.log 2>&1; then \
	  echo "host-unit plant $(1): FAIL, the tests passed"; exit 1; fi
	@grep -q "^FAIL $(2): " $(HOST_UNIT_PLANTS)/$(1)/host-unit.log || \
	  { echo "host-unit plant $(1): FAIL, $(2) did not fail"; tail -n 5 $(HOST_UNIT_PLANTS)/$(1)/host-unit.log; exit 1; }
	@echo "host-unit plant $(1): caught, $$(grep -m 1 "^FAIL $(2): " $(HOST_UNIT_PLANTS)/$(1)/host-unit.log)"
endef

# One fault in a copy of the program's sources:
# host_unit_plant NAME, FILE, SED SCRIPT, TEST
define host_unit_plant
	@rm -rf $(HOST_UNIT_PLANTS)/$(1)/src
	@mkdir -p $(HOST_UNIT_PLANTS)/$(1)/src
	@cp $(LAB_SOURCES) $(LAB_HEADERS) $(HOST_UNIT_PLANTS)/$(1)/src/
	sed -i -e '$(3)' $(HOST_UNIT_PLANTS)/$(1)/src/$(2)
	@! cmp -s host/src/$(2) $(HOST_UNIT_PLANTS)/$(1)/src/$(2) || { echo "host-unit plant $(1): FAIL, not planted"; exit 1; }
	$(call host_unit_build,$(HOST_UNIT_PLANTS)/$(1),$(HOST_UNIT_PLANTS)/$(1)/src)
	$(call host_unit_caught,$(1),$(4))
endef

# Sequence compare that loses the wrap at 2^16
HOST_PLANT_WRAP      := s/return distance != 0 && distance < 0x8000;/return distance != 0 \&\& distance < 0x8000 \&\& candidate > own;/

# Another EtherType on every frame
HOST_PLANT_ETHERTYPE := s/kEtherType = 0x88B5;/kEtherType = 0x88B6;/

# One chunk too many for a job of whole chunks
HOST_PLANT_CHUNKS    := s/(job_bytes + kJobChunkBytesMax - 1) \/ kJobChunkBytesMax/job_bytes \/ kJobChunkBytesMax + 1/

.PHONY: host-unit-plant-wrap host-unit-plant-ethertype host-unit-plant-chunks host-unit-plant-empty
host-unit-plant: host-unit-plant-wrap host-unit-plant-ethertype host-unit-plant-chunks host-unit-plant-empty

host-unit-plant-wrap: model-lib
	$(call host_unit_plant,wrap,frame.h,$(HOST_PLANT_WRAP),link_sequence_wrap)

host-unit-plant-ethertype: model-lib
	$(call host_unit_plant,ethertype,frame.h,$(HOST_PLANT_ETHERTYPE),frame_fields_encoded)

host-unit-plant-chunks: model-lib
	$(call host_unit_plant,chunks,frame.h,$(HOST_PLANT_CHUNKS),link_job_chunks)

# A test that makes no check must fail in the harness
host-unit-plant-empty: model-lib
	@mkdir -p $(HOST_UNIT_PLANTS)/empty
	printf '#include "unit.h"\n\nTEST(planted_empty) {}\n' > $(HOST_UNIT_PLANTS)/empty/empty_test.cpp
	$(call host_unit_build,$(HOST_UNIT_PLANTS)/empty,host/src,$(HOST_UNIT_PLANTS)/empty/empty_test.cpp)
	$(call host_unit_caught,empty,planted_empty)
