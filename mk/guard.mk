# Impulse guard: the final revision's metal ECO, as patches after the series

GUARD_BUILD ?= build/guard
GUARD_SRC := $(GUARD_BUILD)/src
GUARD_PATCHES = $(shell cat eco/guard/series)
GUARD_SOURCES = $(FINAL_SOURCES) eco/guard/series $(addprefix eco/guard/,$(GUARD_PATCHES))

.PHONY: guard-src guard-synth guard-bench

# Copy the frozen sources, apply the series and then the guard's patches
# The copy is refreshed with rsync -c, as the final revision's is, so unchanged files keep their dates.
$(GUARD_SRC)/design.json: $(GUARD_SOURCES)
	rm -rf $(GUARD_BUILD)/src.new
	mkdir -p $(GUARD_BUILD)/src.new/tests
	cp -r rtl tb model design.json $(GUARD_BUILD)/src.new/
	cp -r tests/cases $(GUARD_BUILD)/src.new/tests/
	for patch_file in $(ECO_PATCHES); do
	  echo "guard-src: applying eco/$$patch_file"
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(GUARD_BUILD)/src.new < eco/$$patch_file
	done
	for patch_file in $(GUARD_PATCHES); do
	  echo "guard-src: applying eco/guard/$$patch_file"
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(GUARD_BUILD)/src.new < eco/guard/$$patch_file
	done
	python3 scripts/final_design.py --source $(GUARD_BUILD)/src.new/design.json --prefix $(GUARD_SRC) \
		--out $(GUARD_BUILD)/src.new/design.final.json
	mkdir -p $(GUARD_SRC)
	rsync -rc --delete $(GUARD_BUILD)/src.new/ $(GUARD_SRC)/
	rm -rf $(GUARD_BUILD)/src.new
	touch $@

guard-src: $(GUARD_SRC)/design.json

# Synthesize the patched copy with the base's rules in its own folder
guard-synth: guard-src
	$(MAKE) --no-print-directory REVISION=final BUILD=$(GUARD_BUILD) DESIGN_JSON=$(GUARD_SRC)/design.final.json synth

# Check the design description and testbench on the patched copy with the final configuration
guard-bench: guard-src
	time signoff run signoff/mangaba_dfe_final.toml -D build=$(GUARD_BUILD) --only lock,design,bench \
		--out $(GUARD_BUILD)/signoff/bench -j $(SIGNOFF_THREADS)
