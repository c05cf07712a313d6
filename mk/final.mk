# Final revision: patched sources, synthesis and layout on the base floorplan

FINAL_BUILD ?= build/final
FINAL_SRC := $(FINAL_BUILD)/src
ECO_PATCHES = $(shell cat eco/series)
FINAL_SOURCES = $(shell find rtl tb model tests/cases -type f) design.json eco/series $(addprefix eco/,$(ECO_PATCHES)) \
	scripts/final_design.py

.PHONY: final-src

# Copy the frozen sources and apply the drop's patches in series order
# The copy is refreshed with rsync -c, so files that the patches leave alone keep their dates and
# a run that reads them is not disturbed.
$(FINAL_SRC)/design.json: $(FINAL_SOURCES)
	rm -rf $(FINAL_BUILD)/src.new
	mkdir -p $(FINAL_BUILD)/src.new/tests
	cp -r rtl tb model design.json $(FINAL_BUILD)/src.new/
	cp -r tests/cases $(FINAL_BUILD)/src.new/tests/
	for patch_file in $(ECO_PATCHES); do
	  echo "final-src: applying eco/$$patch_file"
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(FINAL_BUILD)/src.new < eco/$$patch_file
	done
	python3 scripts/final_design.py --source $(FINAL_BUILD)/src.new/design.json --prefix $(FINAL_SRC) \
		--out $(FINAL_BUILD)/src.new/design.final.json
	mkdir -p $(FINAL_SRC)
	rsync -rc --delete $(FINAL_BUILD)/src.new/ $(FINAL_SRC)/
	rm -rf $(FINAL_BUILD)/src.new
	touch $@

final-src: $(FINAL_SRC)/design.json

# Build the final revision with the base's rules, in its own folder and from the patched copy
# Its floorplan stage places the final netlist on the base's grid database. The base's grid stage
# is brought up to date first, by the content of its inputs as every stage is, so that a changed
# grid setting rebuilds the grid that both revisions read; with unchanged inputs it is left as it
# stands.
BASE_BUILD ?= build/mangaba_dfe
REVISION ?= base
ifeq ($(REVISION),final)
export BASE_BUILD_DIR := $(BASE_BUILD)
endif
FINAL_MAKE = $(MAKE) --no-print-directory REVISION=final BUILD=$(FINAL_BUILD) DESIGN_JSON=$(FINAL_SRC)/design.final.json
# The base's grid, brought up to date before a final stage
# Each variable that FINAL_MAKE sets is set back to the base's here: a final target can run inside
# a FINAL_MAKE (the final revision's sign-off runs final-layout-check-routed, which needs
# final-gds), and a make passes the variables of its command line down to every make below it.
# Without this the base's grid was rebuilt as a final revision, from the final sources, after the
# base's sign-off in the builds of releases 1.3 and 1.4.
BASE_PDN_MAKE = $(MAKE) --no-print-directory REVISION=base BUILD=$(BASE_BUILD) DESIGN_JSON=design.json pdn
FINAL_LAYOUT_TARGETS := floorplan scan place stitch dpl cts route fill eco gds equiv

.PHONY: final-signoff final-signoff-release
.PHONY: final-synth $(addprefix final-,$(FINAL_LAYOUT_TARGETS)) final-grt final-layout-check final-layout-check-routed \
	final-layout-check-rejects final-bench

final-synth: final-src
	$(FINAL_MAKE) synth

$(addprefix final-,$(FINAL_LAYOUT_TARGETS)): final-%: final-src
	$(BASE_PDN_MAKE)
	$(FINAL_MAKE) $*

final-grt: final-src
	$(BASE_PDN_MAKE)
	$(FINAL_MAKE) $(FINAL_BUILD)/9_grt.odb

# Hold the final layout to the base's outline, pins, macros and grid, and measure its utilization
# The ceiling is the 54% planned for the final netlist, with the same 2-point margin that the
# base's floorplan check allows around its 50%.
FINAL_UTILIZATION_MAX := 0.56
FINAL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

final-layout-check: final-scan
	mkdir -p $(FINAL_BUILD)/logs
	python3 scripts/check_final_layout.py --base $(BASE_BUILD)/3_pdn.def --final $(FINAL_BUILD)/3_pdn.def \
		--cells $(FINAL_BUILD)/4_scan.def --lef $(FINAL_LEFS) --utilization-max $(FINAL_UTILIZATION_MAX) 2>&1 \
		| tee $(FINAL_BUILD)/logs/final_layout_check.log

final-layout-check-routed: final-gds
	mkdir -p $(FINAL_BUILD)/logs
	python3 scripts/check_final_layout.py --base $(BASE_BUILD)/12_final.def --final $(FINAL_BUILD)/12_final.def \
		--lef $(FINAL_LEFS) 2>&1 | tee $(FINAL_BUILD)/logs/final_layout_check_routed.log

final-layout-check-rejects: final-scan
	mkdir -p $(FINAL_BUILD)/logs
	BASE_DEF=$(BASE_BUILD)/3_pdn.def FINAL_DEF=$(FINAL_BUILD)/3_pdn.def CELLS_DEF=$(FINAL_BUILD)/4_scan.def \
		LEFS="$(FINAL_LEFS)" UTILIZATION_MAX=$(FINAL_UTILIZATION_MAX) WORK=$(FINAL_BUILD)/checks/final_layout_rejects \
		tests/check_final_layout_rejects.sh 2>&1 | tee $(FINAL_BUILD)/logs/final_layout_check_rejects.log

# Check the final revision's design description and testbench on its patched copy
final-bench: final-src
	time signoff run signoff/mangaba_dfe_final.toml -D build=$(FINAL_BUILD) --only lock,design,bench \
		--out $(FINAL_BUILD)/signoff/bench -j $(SIGNOFF_THREADS)

# Sign off the final revision from its layout, with its project checks and views
# The bad-input checks are the base's scripts and run with the base.
FINAL_SIGNOFF_MAKE = $(FINAL_MAKE) CONFIG=signoff/mangaba_dfe_final.toml SIGNOFF_OUT=build/signoff/mangaba_dfe_final \
	SIGNOFF_DEFINES="-D build=$(FINAL_BUILD)"
final-signoff: final-src
	$(FINAL_SIGNOFF_MAKE) SIGNOFF_CHECKS="scan-sim xprop clock-skew pin-file grid-em spares-check views views-check final-layout-check-routed" \
		signoff-revision

# Run the final revision's release bars alone
final-signoff-release: final-src
	$(FINAL_SIGNOFF_MAKE) signoff-release

# Prove that eco/power.patch changes no output of the units that it gates, each against the same unit
# built from eco/series without it, and find the difference on each unit's bad input (runs/power_rtl.rst)
.PHONY: power-proofs
power-proofs: final-src
	mkdir -p $(FINAL_BUILD)/logs
	PROOF_WORK=$(FINAL_BUILD)/proofs/gates tests/proofs/run_gate_proofs.sh --patched $(FINAL_SRC) 2>&1 \
		| tee $(FINAL_BUILD)/logs/power_proofs.log
