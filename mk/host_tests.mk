# ============================================================================
# host_tests.mk
# Unit tests of the host program's codec and link
# ============================================================================

HOST_UNIT_BUILD   := $(BUILD)/host-unit
HOST_UNIT_TESTS   := $(sort $(wildcard host/tests/*.cpp))
HOST_UNIT_HEADERS := $(sort $(wildcard host/tests/*.h))

# The program's sources and flags from lab.mk, which is read after this
# file, so these are expanded late. Its main is left out for the tests' own.
HOST_UNIT_PROGRAM  = $(filter-out host/src/main.cpp,$(LAB_SOURCES))

.PHONY: host-unit
CI_TESTS += host-unit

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
