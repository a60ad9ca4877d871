# ============================================================================
# model.mk
# Reference model library, tool, corpus and checks
# ============================================================================

MODEL_BUILD    := $(BUILD)/model
MODEL_CXX      := g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror -Imodel/include
MODEL_HEADERS  := $(sort $(wildcard model/include/*.h model/src/*.h))
MODEL_LIB_SRC  := $(sort $(wildcard model/src/*.cpp))
MODEL_LIB      := $(MODEL_BUILD)/libverify_model.a
MODEL_TOOL     := $(MODEL_BUILD)/verify_model
MODEL_TESTS    := $(MODEL_BUILD)/model_tests
MODEL_CORPUS   := tests/cases/corpus.def
MODEL_SHORT    := tests/cases/short_jobs.def

.PHONY: model-lib model-tool model-test model-corpus model-inflate model-inflate-plant \
        model-inflate-full model-rates model-rates-short model-rates-short-plant model-shortest model-vectors model-vectors-plant model-fuzz model-fuzz-plant \
        model-zlib model-zlib-plant model-fuzz-zlib model-fuzz-zlib-plant model-rates-zlib model-shortest-zlib \
        model-rates-short-zlib model-rates-short-zlib-plant

# Build stages are redone when the content of their inputs changes, so each
# keeps a hash of its sources and flags next to its product.
define model_build
	@mkdir -p $(MODEL_BUILD)/$(1)
	@hash=$$(cat $(2) $(MODEL_HEADERS) | sha1sum | cut -c1-40)-$$(echo '$(MODEL_CXXFLAGS) $(3)' | sha1sum | cut -c1-8); \
	if [ ! -f $(4) ] || [ "$$hash" != "$$(cat $(4).hash 2>/dev/null)" ]; then \
	  echo "build $(4)"; \
	  $(5) \
	  echo "$$hash" > $(4).hash; \
	fi
endef

model-lib:
	$(call model_build,obj,$(MODEL_LIB_SRC),,$(MODEL_LIB), \
	  rm -f $(MODEL_BUILD)/obj/*.o $(MODEL_LIB); \
	  for source in $(MODEL_LIB_SRC); do \
	    $(MODEL_CXX) $(MODEL_CXXFLAGS) -c $$source -o $(MODEL_BUILD)/obj/$$(basename $$source .cpp).o; \
	  done; \
	  ar rcs $(MODEL_LIB) $(MODEL_BUILD)/obj/*.o;)

model-tool: model-lib
	$(call model_build,.,model/tool/main.cpp $(MODEL_LIB_SRC),,$(MODEL_TOOL), \
	  $(MODEL_CXX) $(MODEL_CXXFLAGS) model/tool/main.cpp $(MODEL_LIB) -o $(MODEL_TOOL);)

model-test: model-lib
	$(call model_build,.,model/tests/model_tests.cpp $(MODEL_LIB_SRC),,$(MODEL_TESTS), \
	  $(MODEL_CXX) $(MODEL_CXXFLAGS) model/tests/model_tests.cpp $(MODEL_LIB) -o $(MODEL_TESTS);)
	$(MODEL_TESTS)

# Corpus fingerprints against the frozen definition
model-corpus: model-tool
	$(MODEL_TOOL) corpus --corpus $(MODEL_CORPUS)

# Independent inflate of every non-expanded stream with zlib
model-inflate: model-tool
	python3 model/scripts/inflate_check.py --tool $(MODEL_TOOL) --corpus $(MODEL_CORPUS)

# The same with the other minimum match length, outside CI
model-inflate-full: model-inflate
	python3 model/scripts/inflate_check.py --tool $(MODEL_TOOL) --corpus $(MODEL_CORPUS) --min-match 4

# Every zlib stream and zlib record of the corpus, 2,000 random jobs, the
# one-byte jobs and the expanded boundary, checked with Python's zlib
model-zlib: model-tool
	python3 model/scripts/zlib_check.py --tool $(MODEL_TOOL) --corpus $(MODEL_CORPUS)

# The trailer of one record is changed, and the check must name that job alone
model-zlib-plant: model-tool
	python3 model/scripts/zlib_check.py --tool $(MODEL_TOOL) --corpus $(MODEL_CORPUS) --plant

# One stream is corrupted, and the check must report exactly that one
model-inflate-plant: model-tool
	python3 model/scripts/inflate_check.py --tool $(MODEL_TOOL) --corpus $(MODEL_CORPUS) \
	  --blocks 16 --corrupt 5 --expect-failures 1

# Faults planted in copies of the library sources must each fail the unit tests
model-test-plant: model-lib
	model/scripts/plant_tests.sh $(MODEL_BUILD) $(MODEL_CXXFLAGS)

# Damaged streams: the model decoder's codes must agree with zlib
model-fuzz: model-tool
	python3 model/scripts/fuzz_check.py --tool $(MODEL_TOOL) --count 20000 --seed 1

model-fuzz-plant: model-tool
	python3 model/scripts/fuzz_check.py --tool $(MODEL_TOOL) --count 500 --seed 1 --plant

# Damaged zlib streams: header, trailer and Adler-32 codes against zlib
model-fuzz-zlib: model-tool
	python3 model/scripts/fuzz_check.py --tool $(MODEL_TOOL) --count 20000 --seed 1 --format zlib

model-fuzz-zlib-plant: model-tool
	python3 model/scripts/fuzz_check.py --tool $(MODEL_TOOL) --count 500 --seed 1 --format zlib --plant

# Full rate table, outside CI
model-rates: model-tool
	$(MODEL_TOOL) rates --corpus $(MODEL_CORPUS) --min-match $(or $(MIN_MATCH),3)

# The same corpus framed as zlib, which must hold 6 B/cycle, outside CI
model-rates-zlib: model-tool
	$(MODEL_TOOL) rates --corpus $(MODEL_CORPUS) --min-match 3 --format zlib --expect-rate 6

# Short jobs at the shortest keep-pace length: every set must hold 6 B/cycle
# at the core and in the decoder with no engine stall
model-rates-short: model-tool
	$(MODEL_TOOL) corpus --corpus $(MODEL_SHORT)
	$(MODEL_TOOL) rates --corpus $(MODEL_SHORT) --min-match 3 --expect-rate 6

# The same sets at 400 bytes must fall short
model-rates-short-plant: model-tool
	@mkdir -p $(MODEL_BUILD)/plant
	awk '$$1 == "set" { $$5 = 400 } $$1 != "check" { print }' $(MODEL_SHORT) > $(MODEL_BUILD)/plant/short_400.def
	@if $(MODEL_TOOL) rates --corpus $(MODEL_BUILD)/plant/short_400.def --expect-rate 6 \
	      > $(MODEL_BUILD)/plant/short_400.log 2>&1; then \
	  echo "model-rates-short-plant: 400-byte jobs pass"; exit 1; fi
	grep -c 'below 6.000 B/cycle' $(MODEL_BUILD)/plant/short_400.log

# The short-job sets made again at the shortest keep-pace lengths of zlib
# jobs and framed as zlib must hold 6 B/cycle as well, and at 400 bytes fall
# short. The lengths are those of make model-shortest-zlib.
MODEL_SHORT_ZLIB := text 636 repetitive 588 mix 642

define model_short_zlib_def
	@mkdir -p $(dir $(2))
	awk -v lengths='$(1)' 'BEGIN { n = split(lengths, f, " "); for (i = 1; i < n; i += 2) length_of[f[i]] = f[i + 1] } \
	  $$1 == "set" { $$5 = length_of[$$2] } $$1 != "check" { print }' $(MODEL_SHORT) > $(2)
endef

model-rates-short-zlib: model-tool
	$(call model_short_zlib_def,$(MODEL_SHORT_ZLIB),$(MODEL_BUILD)/short-zlib/short_zlib.def)
	$(MODEL_TOOL) rates --corpus $(MODEL_BUILD)/short-zlib/short_zlib.def --min-match 3 --format zlib --expect-rate 6

model-rates-short-zlib-plant: model-tool
	$(call model_short_zlib_def,text 400 repetitive 400 mix 400,$(MODEL_BUILD)/plant/short_zlib_400.def)
	@if $(MODEL_TOOL) rates --corpus $(MODEL_BUILD)/plant/short_zlib_400.def --format zlib --expect-rate 6 \
	      > $(MODEL_BUILD)/plant/short_zlib_400.log 2>&1; then \
	  echo "model-rates-short-zlib-plant: 400-byte zlib jobs pass"; exit 1; fi
	grep -c 'below 6.000 B/cycle' $(MODEL_BUILD)/plant/short_zlib_400.log

# Shortest job length per class on the frozen corpus, outside CI
model-shortest: model-tool
	for set in text repetitive mix; do \
	  $(MODEL_TOOL) shortest --corpus $(MODEL_CORPUS) --set $$set --min-match 3 --from 256 --to 4096 || exit 1; \
	done

# The same for zlib jobs, the three sets side by side
model-shortest-zlib: model-tool
	@mkdir -p $(MODEL_BUILD)/shortest-zlib
	for set in text repetitive mix; do \
	  $(MODEL_TOOL) shortest --corpus $(MODEL_CORPUS) --set $$set --min-match 3 --from 256 --to 4096 \
	    --format zlib > $(MODEL_BUILD)/shortest-zlib/$$set.txt & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	tail -n 1 $(MODEL_BUILD)/shortest-zlib/*.txt; exit $$failed

# Testbench vectors, each set checked against zlib and the record layout
MODEL_VECTORS := $(MODEL_BUILD)/vectors

model-vectors: model-tool
	rm -rf $(MODEL_VECTORS) && mkdir -p $(MODEL_VECTORS)
	for set in text repetitive random mix; do \
	  $(MODEL_TOOL) vectors --set $$set --count 32 --seed 1 --out $(MODEL_VECTORS)/$$set; \
	  python3 model/scripts/vector_check.py $(MODEL_VECTORS)/$$set; \
	done
	$(MODEL_TOOL) vectors --set text --count 64 --seed 2 --length 300 --out $(MODEL_VECTORS)/text-300
	python3 model/scripts/vector_check.py $(MODEL_VECTORS)/text-300
	for set in text mix random; do \
	  $(MODEL_TOOL) vectors --set $$set --count 32 --seed 3 --format zlib --out $(MODEL_VECTORS)/zlib-$$set; \
	  python3 model/scripts/vector_check.py $(MODEL_VECTORS)/zlib-$$set; \
	done
	$(MODEL_TOOL) vectors --set cases --out $(MODEL_VECTORS)/cases
	python3 model/scripts/vector_check.py --cases $(MODEL_VECTORS)/cases

# A stream word of job 0 is changed in a copy, and the check must name job 0
model-vectors-plant: model-vectors
	rm -rf $(MODEL_VECTORS)/plant && cp -r $(MODEL_VECTORS)/text $(MODEL_VECTORS)/plant
	python3 -c "import sys; p = sys.argv[1]; lines = open(p).read().split(); \
	  lines[3] = '%016x' % (int(lines[3], 16) ^ 0x0000100000000000); \
	  open(p, 'w').write('\n'.join(lines) + '\n')" $(MODEL_VECTORS)/plant/streams.hex
	python3 model/scripts/vector_check.py --expect-failures $(MODEL_VECTORS)/plant | tee $(MODEL_VECTORS)/plant/log.txt
	grep -q '^FAIL job 0: ' $(MODEL_VECTORS)/plant/log.txt
	rm -rf $(MODEL_VECTORS)/plant-zlib && cp -r $(MODEL_VECTORS)/zlib-text $(MODEL_VECTORS)/plant-zlib
	python3 -c "import sys; p = sys.argv[1]; words = open(p).read().split(); \
	  last = 3 + ((int(words[1], 16) & 0x1FFF) + 7) // 8 - 1; \
	  words[last] = '%016x' % (int(words[last], 16) ^ (1 << 8 * (((int(words[1], 16) & 0x1FFF) - 1) % 8))); \
	  open(p, 'w').write('\n'.join(words) + '\n')" $(MODEL_VECTORS)/plant-zlib/streams.hex
	python3 model/scripts/vector_check.py --expect-failures $(MODEL_VECTORS)/plant-zlib | tee $(MODEL_VECTORS)/plant-zlib/log.txt
	grep -q '^FAIL job 0: zlib trailer' $(MODEL_VECTORS)/plant-zlib/log.txt
	rm -rf $(MODEL_VECTORS)/plant-cases && cp -r $(MODEL_VECTORS)/cases $(MODEL_VECTORS)/plant-cases
	python3 -c "import sys; p = sys.argv[1]; words = open(p).read().split(); \
	  at = [i for i, w in enumerate(words) if int(w, 16) >> 48 == 0x20F]; \
	  words[at[0]] = '%016x' % (int(words[at[0]], 16) ^ (0x04 << 48)); \
	  open(p, 'w').write('\n'.join(words) + '\n')" $(MODEL_VECTORS)/plant-cases/streams.hex
	python3 model/scripts/vector_check.py --cases --expect-failures $(MODEL_VECTORS)/plant-cases | tee $(MODEL_VECTORS)/plant-cases/log.txt
	grep -q '^FAIL case [0-9]*: code 0B, zlib gives' $(MODEL_VECTORS)/plant-cases/log.txt

CI_TESTS  += model-lib model-test model-test-plant model-corpus model-inflate model-inflate-plant \
             model-vectors model-vectors-plant model-fuzz model-fuzz-plant model-rates-short \
             model-rates-short-plant model-zlib model-zlib-plant model-fuzz-zlib model-fuzz-zlib-plant \
             model-rates-short-zlib model-rates-short-zlib-plant
FULL_RUNS += model-rates model-shortest model-inflate-full model-rates-zlib model-shortest-zlib
