# Mangaba-DFE build

DESIGN := mangaba_dfe
BUILD ?= build/mangaba_dfe
DESIGN_JSON ?= design.json
CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_THREADS ?= 4

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.ONESHELL:
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include mk/final.mk
include mk/guard.mk
include mk/metal_eco.mk
include mk/views.mk

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SDC_FILES := $(wildcard constraints/*.sdc)
# A file of trial settings that flow/settings.tcl reads from FLOW_SETTINGS_EXTRA counts as an input
# of every stage, so that a trial setting, as any other, rebuilds the stages that read it.
FLOW_SHARED = $(wildcard flow/settings.tcl flow/common.tcl tools/layout_hooks.tcl) $(FLOW_SETTINGS_EXTRA)
STAMPS := $(BUILD)/stamps


.PHONY: crossings picture signoff-revision signoff-release spares-check
.PHONY: all synth floorplan pdn scan place stitch dpl cts route fill final gds ci-flow equiv early check-floorplan \
	scan-sim xprop clock-skew pin-file pin-reference grid-em checks bench mutants position-proofs signoff test tool-commands \
	clean FORCE
all: gds

# Synthesis and layout rules, left out where the layout is given
# A layout made by another stage, such as the metal ECO, is checked and signed off with these
# targets but never rebuilt by this file's rules, whose stages it did not pass through.
LAYOUT_GIVEN ?=
ifeq ($(LAYOUT_GIVEN),)
# Synthesis
$(STAMPS)/synth: FORCE
	@scripts/content_stamp $@ --text "$(SYNTH_RUN)" $(SYNTH_INPUTS) $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES)

$(BUILD)/1_synth.v $(BUILD)/1_synth.sdc $(BUILD)/1_synth_ref.v &: $(STAMPS)/synth
	mkdir -p $(BUILD)/logs
	time $(SYNTH_RUN) 2>&1 | tee $(BUILD)/logs/1_synth.log
	test -s $(BUILD)/1_synth.v -a -s $(BUILD)/1_synth.sdc -a -s $(BUILD)/1_synth_ref.v

synth: $(BUILD)/1_synth.v

# Layout stages, each from the database of the one before and any inputs from outside the build
define layout_stage
$(STAMPS)/$(2): FORCE $(BUILD)/$(3) $(4) $(BUILD)/1_synth.sdc
	@scripts/content_stamp $$@ --text "$$(PNR_RUN)" flow/$(1).tcl $$(FLOW_SHARED) $$(SDC_FILES) $(BUILD)/1_synth.sdc \
		$(BUILD)/$(3) $(4)

$(BUILD)/$(2).odb $(BUILD)/$(2).def &: $(STAMPS)/$(2)
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	time BUILD_DIR=$(BUILD) DESIGN=$(DESIGN) FLOW_THREADS=$(PNR_THREADS) $$(PNR_RUN) flow/$(1).tcl 2>&1 \
		| tee $(BUILD)/logs/$(2).log
	test -s $(BUILD)/$(2).odb -a -s $(BUILD)/$(2).def
endef

ifeq ($(REVISION),final)
$(eval $(call layout_stage,final_floorplan,3_pdn,1_synth.v,$(BASE_BUILD)/3_pdn.def))
else
$(eval $(call layout_stage,floorplan,2_floorplan,1_synth.v))
$(eval $(call layout_stage,pdn,3_pdn,2_floorplan.odb))
endif
$(eval $(call layout_stage,scan_swap,4_scan,3_pdn.odb))
$(eval $(call layout_stage,global_place,5_gpl,4_scan.odb))
$(eval $(call layout_stage,scan_stitch,6_stitch,5_gpl.odb))
$(eval $(call layout_stage,detail_place,7_dpl,6_stitch.odb,flow/spares.tcl))
$(eval $(call layout_stage,cts,8_cts,7_dpl.odb,flow/macro_clocks.tcl))
$(eval $(call layout_stage,global_route,9_grt,8_cts.odb))
$(eval $(call layout_stage,detail_route,10_drt,9_grt.odb,flow/macro_clocks.tcl))
$(eval $(call layout_stage,fill,11_fill,10_drt.odb))

# Timing ECO round on the filled layout, run only on request
# ECO_SPEF_DIR names a folder with sign-off's slow and fast SPEF of this layout to repair on.
# ECO=1 makes the final views from its database.
ECO ?=
ECO_SPEF_DIR ?=
ECO_SPEF_FILES = $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR)/slow_1p08V_125C.spef $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef)
ifneq ($(ECO_SPEF_DIR),)
export ECO_SPEF_DIR
endif
$(eval $(call layout_stage,eco,11_eco,11_fill.odb,$(ECO_SPEF_FILES)))

.PHONY: eco
eco: $(BUILD)/11_eco.odb

FINAL_FROM := $(if $(filter 1,$(ECO)),11_eco,11_fill)

# Final views
$(STAMPS)/12_final: FORCE $(BUILD)/$(FINAL_FROM).odb $(BUILD)/1_synth.sdc
	@scripts/content_stamp $@ --text "$(PNR_RUN)$(if $(filter 1,$(ECO)), ECO=1)" flow/final.tcl $(wildcard flow/merge_gds.py) $(FLOW_SHARED) \
		$(SDC_FILES) $(BUILD)/1_synth.sdc $(BUILD)/$(FINAL_FROM).odb

# Read the ECO database in place of 11_fill where asked
# final.tcl loads 11_fill by name, and its stamp hashes its text, so the final views of an ECO go
# through a driver that redirects that one read and leaves the script and its stamp alone.
FINAL_SCRIPT := $(if $(filter 1,$(ECO)),$(BUILD)/final_from_eco.tcl,flow/final.tcl)

$(BUILD)/final_from_eco.tcl: Makefile
	mkdir -p $(BUILD)
	printf '%s\n' 'rename read_db read_db_as_given' \
		'proc read_db {args} { read_db_as_given {*}[string map {/11_fill.odb /11_eco.odb} $$args] }' \
		'puts "12_final: from 11_eco"' 'source flow/final.tcl' > $@

$(BUILD)/12_final.odb $(BUILD)/12_final.def $(BUILD)/12_final.v $(BUILD)/12_final.gds &: $(STAMPS)/12_final \
		$(filter-out flow/final.tcl,$(FINAL_SCRIPT))
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	time BUILD_DIR=$(BUILD) DESIGN=$(DESIGN) FLOW_THREADS=$(PNR_THREADS) $(PNR_RUN) $(FINAL_SCRIPT) 2>&1 \
		| tee $(BUILD)/logs/12_final.log
	test -s $(BUILD)/12_final.odb -a -s $(BUILD)/12_final.def -a -s $(BUILD)/12_final.v -a -s $(BUILD)/12_final.gds
endif

ifeq ($(REVISION),final)
floorplan pdn: $(BUILD)/3_pdn.odb
else
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
endif
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_gpl.odb
stitch: $(BUILD)/6_stitch.odb
dpl: $(BUILD)/7_dpl.odb
cts: $(BUILD)/8_cts.odb
route: $(BUILD)/10_drt.odb
fill: $(BUILD)/11_fill.odb
final: $(BUILD)/12_final.odb
gds: $(BUILD)/12_final.gds

# Write the placed netlist for the equivalence proof
$(BUILD)/7_dpl.v: $(BUILD)/7_dpl.odb
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(BUILD)/write_placed_netlist.tcl
	$(PNR_RUN) $(BUILD)/write_placed_netlist.tcl 2>&1 | tee $(BUILD)/logs/7_dpl_netlist.log
	test -s $@

# Flow of every landing, through stitching and the legal placement of the chains
ci-flow: $(BUILD)/7_dpl.def $(BUILD)/7_dpl.v

# Prove the placed netlist equal to the RTL
equiv: $(BUILD)/1_synth_ref.v $(BUILD)/7_dpl.v
	time $(EQUIV_RUN) $(BUILD)/7_dpl.v $(BUILD)/equiv 2>&1 | tee $(BUILD)/logs/equiv.log

# Constraints and taps on the placed design
early: $(BUILD)/7_dpl.def
	time signoff run $(CONFIG) --early $< --out $(BUILD)/signoff/early -j $(SIGNOFF_THREADS)

check-floorplan: $(BUILD)/7_dpl.def $(BUILD)/1_synth.v
	BUILD_DIR=$(BUILD) DESIGN=$(DESIGN) FLOW_THREADS=$(PNR_THREADS) CHECK_DEF=$(BUILD)/7_dpl.def \
		CHECK_NETLIST=$(BUILD)/1_synth.v $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# Project checks beside sign-off
scan-sim: $(BUILD)/7_dpl.v
	SIM_RUN="$(SIM_RUN)" python3 scripts/scan_sim.py --netlist $< --chains $(BUILD)/6_stitch.chains \
		--work $(BUILD)/checks/scan_sim 2>&1 | tee $(BUILD)/logs/scan_sim.log

xprop: $(BUILD)/1_synth.v
	SIM_RUN="$(SIM_RUN)" python3 scripts/xprop.py --netlist $< --work $(BUILD)/checks/xprop 2>&1 \
		| tee $(BUILD)/logs/xprop.log

# Extract the final layout at the slow corner for the clock balance check
# The hand-off views' own extraction step writes into the check's folder, so that the check always
# reads the parasitics of the database that it times, whether or not the views were written since.
CLOCK_SKEW_DIR ?= $(BUILD)/checks/clock_skew
CLOCK_SKEW_SPEF = $(CLOCK_SKEW_DIR)/$(DESIGN)_slow.spef
$(CLOCK_SKEW_SPEF): $(BUILD)/12_final.odb flow/views.tcl flow/views_settings.tcl scripts/scale_spef.py
	mkdir -p $(CLOCK_SKEW_DIR)
	VIEW_STEP=extract VIEW_CORNER=slow BUILD_DIR=$(BUILD) DESIGN=$(DESIGN) FLOW_THREADS=$(VIEW_THREADS) \
		VIEWS_DIR=$(CLOCK_SKEW_DIR) $(PNR_RUN) flow/views.tcl 2>&1 | tee $(CLOCK_SKEW_DIR)/extract.log
	test -s $@

clock-skew: $(BUILD)/12_final.odb $(CLOCK_SKEW_SPEF)
	BUILD_DIR=$(BUILD) DESIGN=$(DESIGN) FLOW_THREADS=$(PNR_THREADS) CHECK_DB=$< CHECK_SDC=$(BUILD)/1_synth.sdc \
		CHECK_SPEF=$(CLOCK_SKEW_SPEF) $(PNR_RUN) scripts/clock_skew.tcl 2>&1 | tee $(BUILD)/logs/clock_skew.log

# Pin file for chip integration, held to the one committed at RTL freeze
PIN_REFERENCE := signoff/$(DESIGN).pins
pin-file: $(BUILD)/12_final.def
	python3 scripts/pin_file.py --def $< --out $(BUILD)/$(DESIGN).pins --reference $(PIN_REFERENCE) 2>&1 \
		| tee $(BUILD)/logs/pin_file.log

pin-reference: $(BUILD)/12_final.def
	python3 scripts/pin_file.py --def $< --out $(PIN_REFERENCE)

# Grid current density from the currents of the whole sign-off run
grid-em: $(BUILD)/12_final.odb
	BUILD_DIR=$(BUILD) DESIGN=$(DESIGN) FLOW_THREADS=$(PNR_THREADS) CHECK_DB=$< SHAPES_FILE=$(BUILD)/grid_shapes.txt \
		$(PNR_RUN) scripts/grid_shapes.tcl 2>&1 | tee $(BUILD)/logs/grid_shapes.log
	python3 scripts/grid_em.py --ir-dir $(SIGNOFF_OUT)/ir --shapes $(BUILD)/grid_shapes.txt \
		--tech-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef 2>&1 | tee $(BUILD)/logs/grid_em.log

# Each project check on its bad input
checks: $(BUILD)/5_gpl.odb $(BUILD)/7_dpl.v $(BUILD)/7_dpl.def $(BUILD)/1_synth.v $(BUILD)/12_final.odb $(CLOCK_SKEW_SPEF)
	BUILD=$(BUILD) PNR_RUN="$(PNR_RUN)" SIM_RUN="$(SIM_RUN)" CHECKS_WORK=$(BUILD)/checks/bad_inputs \
		CLOCK_SPEF=$(CLOCK_SKEW_SPEF) tests/checks/run_bad_inputs.sh 2>&1 | tee $(BUILD)/logs/checks.log
	BUILD_DIR=$(BUILD) PNR="$(PNR_RUN)" CHECK_DEF=$(BUILD)/7_dpl.def tests/check_floorplan_rejects.sh 2>&1 \
		| tee $(BUILD)/logs/check_floorplan_rejects.log
	BUILD_DIR=$(BUILD) PNR="$(PNR_RUN)" tests/stage_check_rejects.sh 2>&1 | tee $(BUILD)/logs/stage_check_rejects.log

# Testbench, coverage and mutants
bench:
	time signoff run $(CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench -j $(SIGNOFF_THREADS)

mutants:
	time signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants -j $(SIGNOFF_THREADS)

# Prove the part-select positions in range from reset, on the base and on the final revision
position-proofs: final-src
	mkdir -p $(BUILD)/logs $(FINAL_BUILD)/logs
	failed=0
	tests/proofs/prove_positions.sh --sources . --work $(BUILD)/proofs/positions 2>&1 \
		| tee $(BUILD)/logs/position_proofs.log || failed=1
	tests/proofs/prove_positions.sh --sources $(FINAL_SRC) --work $(FINAL_BUILD)/proofs/positions 2>&1 \
		| tee $(FINAL_BUILD)/logs/position_proofs.log || failed=1
	[ $$failed -eq 0 ]

# Draw the final layout's cells and macros, the picture that runs/ keeps of a release
# The layout tool draws no picture, so OpenROAD reads the final DEF and draws it without a display.
OPENROAD ?= openroad
picture: $(BUILD)/12_final.def
	rm -f $(BUILD)/12_final.png
	BUILD_DIR=$(BUILD) PICTURE_STAGE=12_final QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl
	test -s $(BUILD)/12_final.png

# Count the nets across each channel and its mouths on the globally routed layout
crossings: $(BUILD)/9_grt.odb
	BUILD_DIR=$(BUILD) DESIGN=$(DESIGN) FLOW_THREADS=$(PNR_THREADS) CHECK_DB=$< $(PNR_RUN) scripts/channel_crossings.tcl 2>&1 \
		| tee $(BUILD)/logs/channel_crossings.log

# List the spare cells of a layout by cluster and kind, and check them against their placement
# SPARES_DB names another stage's database, and SPARES_NEAR an instance name pattern whose nearest
# clusters are listed too. The database is not rebuilt, so a missing one fails the check.
SPARES_DB ?= $(BUILD)/12_final.odb
spares-check:
	mkdir -p $(BUILD)/logs
	BUILD_DIR=$(BUILD) DESIGN=$(DESIGN) FLOW_THREADS=$(PNR_THREADS) CHECK_DB=$(SPARES_DB) $(PNR_RUN) scripts/spare_cells.tcl 2>&1 \
		| tee $(BUILD)/logs/spare_cells.log

# Sign-off of one revision from its final layout, then its project checks, and its release bars
# with SIGNOFF_RELEASE=1
# The release run compares the figures with the record and can't write it, so it runs after the
# run that records, in a folder of its own.
# A project check that fails counts as open, not failed, while signoff/pending lists it under its
# own name with the reason.
SIGNOFF_RUN ?= signoff run
SIGNOFF_CHECKS := scan-sim xprop clock-skew pin-file grid-em spares-check checks views views-check views-damaged
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
signoff-revision: $(BUILD)/1_synth.v $(BUILD)/12_final.def $(BUILD)/12_final.gds
	failed=0
	time $(SIGNOFF_RUN) $(CONFIG) $(SIGNOFF_DEFINES) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) || failed=1
	for check in $(SIGNOFF_CHECKS); do
	  if $(MAKE) --no-print-directory $$check; then
	    echo "signoff: $$check passed"
	  elif grep -q "^$$check " signoff/pending; then
	    echo "signoff: $$check OPEN, listed in signoff/pending"
	  else
	    echo "signoff: $$check FAILED"
	    failed=1
	  fi
	done
	if [ "$(SIGNOFF_RELEASE)" = 1 ]; then
	  $(MAKE) --no-print-directory signoff-release || failed=1
	fi
	[ $$failed -eq 0 ]

# Release bars of one revision, in an output folder of their own
# At a release the sign-off command fails an item that signoff/pending lists, unless the item may
# stand, and then says OPEN. Its verdict is taken as it is, so a miss that it fails is never
# counted as open here.
SIGNOFF_RELEASE_OUT ?= $(SIGNOFF_OUT)_release
signoff-release: $(BUILD)/1_synth.v $(BUILD)/12_final.def $(BUILD)/12_final.gds
	mkdir -p $(BUILD)/logs
	status=0
	time $(SIGNOFF_RUN) $(CONFIG) $(SIGNOFF_DEFINES) --release -j $(SIGNOFF_THREADS) --out $(SIGNOFF_RELEASE_OUT) 2>&1 \
		| tee $(BUILD)/logs/signoff_release.log || status=$$?
	verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\) .*/\1/p' $(BUILD)/logs/signoff_release.log | tail -n 1)
	case "$$status $$verdict" in
	  "0 PASS") echo "signoff: release of $(CONFIG) passed" ;;
	  "0 OPEN") echo "signoff: release of $(CONFIG) OPEN, every miss listed in signoff/pending and allowed to stand" ;;
	  *) echo "signoff: release of $(CONFIG) FAILED, exit $$status, verdict $${verdict:-missing}"; exit 1 ;;
	esac

# Rebuild every revision to GDS, the final one on the base's floorplan and its metal ECO on the
# final's routed layout, and sign off each
# A further revision adds its build target and its sign-off target to these lists.
# The base's grid comes first, since the final revision's floorplan reads it; the two revisions
# then build side by side with the guard's synthesis, and the builds that start from a built
# revision after them. Sign-off runs one at a time.
SIGNOFF_PARALLEL_BUILDS := gds final-gds guard-synth
SIGNOFF_BUILDS := final-metal-eco
SIGNOFF_REVISIONS := signoff-revision final-signoff final-eco-signoff
signoff:
	failed=0
	if ! { $(MAKE) --no-print-directory pdn && $(MAKE) --no-print-directory -j $(words $(SIGNOFF_PARALLEL_BUILDS)) $(SIGNOFF_PARALLEL_BUILDS); }; then
	  echo "signoff: $(SIGNOFF_PARALLEL_BUILDS) FAILED"
	  failed=1
	fi
	for target in $(SIGNOFF_BUILDS) $(SIGNOFF_REVISIONS); do
	  if ! $(MAKE) --no-print-directory $$target; then
	    echo "signoff: $$target FAILED"
	    failed=1
	  fi
	done
	echo "signoff: $(words $(SIGNOFF_REVISIONS)) revisions $$( [ $$failed -eq 0 ] && echo passed || echo FAILED )"
	[ $$failed -eq 0 ]

# Run every part of the test, the testbench group beside the layout group and the final revision's
# testbench, and count them.
# The first part of a group makes the input of the others, which count as failed without it.
TEST_GROUPS := "bench mutants" "ci-flow equiv early check-floorplan scan-sim xprop" "final-bench"
TEST_PARTS := bench mutants ci-flow equiv early check-floorplan scan-sim xprop final-bench
test:
	@mkdir -p $(BUILD)/logs
	rm -f $(BUILD)/logs/test_*.status
	run_group() {
	  local first=
	  for part in $$1; do
	    if [ -n "$$first" ] && [ $$first != passed ]; then
	      echo "test: $$part FAILED, not run because its input failed"
	      echo failed > $(BUILD)/logs/test_$$part.status
	      continue
	    fi
	    local start=$$(date +%s) verdict=failed
	    if $(MAKE) --no-print-directory $$part > $(BUILD)/logs/test_$$part.log 2>&1; then
	      verdict=passed
	    else
	      tail -n 20 $(BUILD)/logs/test_$$part.log | sed "s/^/  $$part: /"
	    fi
	    first=$${first:-$$verdict}
	    echo $$verdict > $(BUILD)/logs/test_$$part.status
	    echo "test: $$part $$verdict in $$(( $$(date +%s) - start )) s"
	  done
	}
	for group in $(TEST_GROUPS); do
	  run_group "$$group" &
	done
	wait
	passed=0; failed=0
	for part in $(TEST_PARTS); do
	  if [ "$$(cat $(BUILD)/logs/test_$$part.status 2>/dev/null)" = passed ]; then
	    passed=$$((passed + 1))
	  else
	    failed=$$((failed + 1))
	  fi
	done
	echo "$$passed passed, $$failed failed"
	[ $$failed -eq 0 ]

# Print the commands that the build needs
tool-commands:
	@echo $(TOOL_COMMANDS) signoff verilator klayout

clean:
	rm -rf $(BUILD)
