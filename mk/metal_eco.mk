# Metal ECO: the impulse guard on the final revision's spare cells

# METAL_ECO_FROM names the routed final revision with spares that the ECO starts from.
METAL_ECO_BUILD ?= build/metal_eco
METAL_ECO_FROM ?= $(FINAL_BUILD)
METAL_ECO_TOP_LAYER ?= Metal3
METAL_ECO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
METAL_ECO_RUN = BUILD_DIR=$(METAL_ECO_BUILD) DESIGN=$(DESIGN) FLOW_THREADS=$(PNR_THREADS) METAL_ECO_FROM=$(METAL_ECO_FROM) \
	METAL_ECO_PLAN=$(METAL_ECO_BUILD)/11_metal_eco.plan METAL_ECO_TOP_LAYER=$(METAL_ECO_TOP_LAYER) $(PNR_RUN)
MEB := $(METAL_ECO_BUILD)

.PHONY: final-metal-eco metal-eco-layout metal-eco-held metal-eco-equiv metal-eco-rejects metal-eco-standin metal-eco-slack

# Synthesize the guard's copy, then change, route and prove the layout
# The final revision is brought up to date first where the ECO starts from it, so that a change
# to its inputs, the base's grid included, reaches the ECO.
final-metal-eco: guard-synth
	$(if $(filter $(FINAL_BUILD),$(METAL_ECO_FROM)),$(MAKE) --no-print-directory final-gds)
	$(MAKE) --no-print-directory metal-eco-held metal-eco-equiv

metal-eco-layout: $(MEB)/12_final.gds

# Take the guard's constraints, which are the final revision's
$(MEB)/1_synth.sdc: $(GUARD_BUILD)/1_synth.sdc
	mkdir -p $(MEB)/logs $(MEB)/reports
	cp $< $@

# Find the changed register and the spare gates that give its new next state
$(MEB)/11_metal_eco.plan: $(METAL_ECO_FROM)/12_final.v $(GUARD_BUILD)/1_synth.v scripts/metal_eco_cone.py flow/spares.tcl
	mkdir -p $(MEB)/logs
	python3 scripts/metal_eco_cone.py --routed $(METAL_ECO_FROM)/12_final.v --patched $(GUARD_BUILD)/1_synth.v \
		--liberty $(METAL_ECO_LIBERTY) --spare-plan flow/spares.tcl --out $@ 2>&1 | tee $(MEB)/logs/11_metal_eco_cone.log

# Wire the spares, drop the changed nets' wires, route the changed nets alone, every other wire
# held, and put the new wiring into the patched layout
# A changed net keeps its start wiring above the ECO's top layer, put back on its new wiring where
# each cut up from the top layer lands on it. Where the held wires leave a pin of the chosen
# cluster's spares unreachable, or a cut misses the new wiring, the change is wired again on the
# next cluster, up to METAL_ECO_ATTEMPTS clusters. Each attempt's logs follow the one before.
METAL_ECO_ATTEMPTS ?= 3
$(MEB)/11_metal_eco_patched.def $(MEB)/11_metal_eco.nets $(MEB)/11_metal_eco_routed.def $(MEB)/11_metal_eco_spliced.def &: \
		$(MEB)/11_metal_eco.plan $(METAL_ECO_FROM)/12_final.odb $(METAL_ECO_FROM)/12_final.def $(MEB)/1_synth.sdc \
		flow/metal_eco.tcl flow/metal_eco_route.tcl scripts/metal_eco_def.py $(FLOW_SHARED)
	rm -f $(MEB)/logs/11_metal_eco.log $(MEB)/logs/11_metal_eco_route.log $(MEB)/logs/11_metal_eco_splice.log \
		$(MEB)/11_metal_eco_routed.def $(MEB)/11_metal_eco_spliced.def $(MEB)/11_metal_eco.cluster
	avoid=""
	for attempt in $$(seq $(METAL_ECO_ATTEMPTS)); do
	  echo "11_metal_eco: attempt $$attempt, clusters left out: $${avoid:-none}" | tee -a $(MEB)/logs/11_metal_eco.log
	  time METAL_ECO_AVOID="$$avoid" $(METAL_ECO_RUN) flow/metal_eco.tcl 2>&1 | tee -a $(MEB)/logs/11_metal_eco.log
	  test -s $(MEB)/11_metal_eco_patched.def -a -s $(MEB)/11_metal_eco.nets -a -s $(MEB)/11_metal_eco.cluster
	  if time $(METAL_ECO_RUN) flow/metal_eco_route.tcl 2>&1 | tee -a $(MEB)/logs/11_metal_eco_route.log \
	      && python3 scripts/metal_eco_def.py splice --patched $(MEB)/11_metal_eco_patched.def \
	        --routed $(MEB)/11_metal_eco_routed.def --nets $(MEB)/11_metal_eco.nets --out $(MEB)/11_metal_eco_spliced.def \
	        --start $(METAL_ECO_FROM)/12_final.def --top-layer $(METAL_ECO_TOP_LAYER) 2>&1 \
	        | tee -a $(MEB)/logs/11_metal_eco_splice.log; then
	    break
	  fi
	  avoid="$$avoid $$(cat $(MEB)/11_metal_eco.cluster)"
	done
	test -s $(MEB)/11_metal_eco_routed.def -a -s $(MEB)/11_metal_eco_spliced.def

# Fill, check and time the changed layout
$(MEB)/11_metal_eco.odb $(MEB)/11_metal_eco.def &: $(MEB)/11_metal_eco_spliced.def flow/metal_eco_fill.tcl
	time $(METAL_ECO_RUN) flow/metal_eco_fill.tcl 2>&1 | tee $(MEB)/logs/11_metal_eco_fill.log
	test -s $(MEB)/11_metal_eco.odb -a -s $(MEB)/11_metal_eco.def

# Write the final views and the GDS from the changed layout
# final.tcl reads 11_fill by name, so a driver redirects that one read, as for the timing ECO.
$(MEB)/final_from_metal_eco.tcl:
	mkdir -p $(MEB)
	printf '%s\n' 'rename read_db read_db_as_given' \
		'proc read_db {args} { read_db_as_given {*}[string map {/11_fill.odb /11_metal_eco.odb} $$args] }' \
		'puts "12_final: from 11_metal_eco"' 'source flow/final.tcl' > $@

$(MEB)/12_final.odb $(MEB)/12_final.def $(MEB)/12_final.v $(MEB)/12_final.gds &: $(MEB)/11_metal_eco.odb \
		$(MEB)/final_from_metal_eco.tcl flow/final.tcl flow/merge_gds.py
	time BUILD_DIR=$(MEB) DESIGN=$(DESIGN) FLOW_THREADS=$(PNR_THREADS) $(PNR_RUN) $(MEB)/final_from_metal_eco.tcl 2>&1 \
		| tee $(MEB)/logs/12_final.log
	test -s $(MEB)/12_final.odb -a -s $(MEB)/12_final.def -a -s $(MEB)/12_final.v -a -s $(MEB)/12_final.gds

# Hold every net but the changed ones to its wiring in the start layout, and the changed ones to
# their wiring above the ECO's top layer
metal-eco-held: $(MEB)/12_final.def $(MEB)/11_metal_eco.nets
	python3 scripts/metal_eco_def.py held --start $(METAL_ECO_FROM)/12_final.def --final $< \
		--nets $(MEB)/11_metal_eco.nets --top-layer $(METAL_ECO_TOP_LAYER) 2>&1 | tee $(MEB)/logs/metal_eco_held.log

# Prove the changed layout's netlist equal to the guard's synthesis, and that to the guard's RTL
# The proof reads the guard's synthesis folder, named on a make of its own, since a BUILD given
# on the command line, as the ECO's sign-off gives it, outweighs a target's own.
metal-eco-equiv: $(MEB)/12_final.v
	$(MAKE) --no-print-directory BUILD=$(GUARD_BUILD) metal-eco-equiv-run

.PHONY: metal-eco-equiv-run
metal-eco-equiv-run:
	time $(EQUIV_RUN) $(MEB)/12_final.v $(MEB)/equiv 2>&1 | tee $(MEB)/logs/metal_eco_equiv.log

# Time the changed register's data pin in the start layout and in the changed one
metal-eco-slack:
	for database in $(METAL_ECO_FROM)/12_final.odb $(MEB)/12_final.odb; do
	  CHECK_DB=$$database $(METAL_ECO_RUN) scripts/metal_eco_slack.tcl 2>&1 | grep metal-eco-slack | sed "s|^|$$database: |"
	done | tee $(MEB)/logs/metal_eco_slack.log

# Run the ECO's own checks on bad inputs
# The layout is required, not rebuilt, so that the checks always judge the layout that was made.
metal-eco-rejects:
	$(MAKE) --no-print-directory BUILD=$(GUARD_BUILD) metal-eco-rejects-run

.PHONY: metal-eco-rejects-run
metal-eco-rejects-run:
	ECO_BUILD=$(MEB) START_BUILD=$(METAL_ECO_FROM) PATCHED_NETLIST=$(GUARD_BUILD)/1_synth.v LIBERTY="$(METAL_ECO_LIBERTY)" \
		EQUIV_RUN="$(EQUIV_RUN)" PNR_RUN="$(PNR_RUN)" DESIGN=$(DESIGN) FLOW_THREADS=$(PNR_THREADS) tests/metal_eco_rejects.sh 2>&1 | tee $(MEB)/logs/metal_eco_rejects.log

# Make a stand-in start: a routed layout without spares gets one cluster beside the changed
# register, in place of fill, with only its tie nets routed by the ECO's own routing step
STANDIN_BUILD ?= build/metal_eco_start
STANDIN_FROM ?= $(FINAL_BUILD)
STANDIN_NEAR ?= u_equalizer.u_tracking.entry_newer[6]$$_DFF_PP0_
STANDIN_RUN = BUILD_DIR=$(STANDIN_BUILD) DESIGN=$(DESIGN) FLOW_THREADS=$(PNR_THREADS) $(PNR_RUN)
metal-eco-standin: $(GUARD_BUILD)/1_synth.sdc
	mkdir -p $(STANDIN_BUILD)/logs $(STANDIN_BUILD)/reports
	cp $(STANDIN_FROM)/1_synth.sdc $(STANDIN_BUILD)/1_synth.sdc
	STANDIN_FROM=$(STANDIN_FROM) STANDIN_NEAR='$(STANDIN_NEAR)' $(STANDIN_RUN) scripts/metal_eco_standin.tcl 2>&1 \
		| tee $(STANDIN_BUILD)/logs/standin.log
	$(STANDIN_RUN) flow/metal_eco_route.tcl 2>&1 | tee $(STANDIN_BUILD)/logs/11_metal_eco_route.log
	python3 scripts/metal_eco_def.py splice --patched $(STANDIN_BUILD)/11_metal_eco_patched.def \
		--routed $(STANDIN_BUILD)/11_metal_eco_routed.def --nets $(STANDIN_BUILD)/11_metal_eco.nets \
		--out $(STANDIN_BUILD)/11_metal_eco_spliced.def 2>&1 | tee $(STANDIN_BUILD)/logs/11_metal_eco_splice.log
	$(STANDIN_RUN) flow/metal_eco_fill.tcl 2>&1 | tee $(STANDIN_BUILD)/logs/11_metal_eco_fill.log
	$(MAKE) --no-print-directory METAL_ECO_BUILD=$(STANDIN_BUILD) $(STANDIN_BUILD)/final_from_metal_eco.tcl
	$(STANDIN_RUN) $(STANDIN_BUILD)/final_from_metal_eco.tcl 2>&1 | tee $(STANDIN_BUILD)/logs/12_final.log
	test -s $(STANDIN_BUILD)/12_final.def -a -s $(STANDIN_BUILD)/12_final.v

# Give the ECO's layout the patched synthesis that its proof and sign-off read
$(MEB)/1_synth.v: $(GUARD_BUILD)/1_synth.v
	mkdir -p $(MEB)
	cp $< $@

# Sign off the metal ECO from its layout, with its own checks, its views and its release bars
# The layout is given: the project's stage rules are left out, so that no check rebuilds it. The
# scan shift and four-state reset simulations read stage netlists that the ECO does not make;
# its scan chains are held by the held-wire check and its logic by the proof.
METAL_ECO_SIGNOFF_OUT := build/signoff/mangaba_dfe_final_eco
METAL_ECO_SIGNOFF_MAKE = $(MAKE) --no-print-directory LAYOUT_GIVEN=1 REVISION=final BUILD=$(METAL_ECO_BUILD) \
	CONFIG=signoff/mangaba_dfe_final_eco.toml SIGNOFF_OUT=$(METAL_ECO_SIGNOFF_OUT) \
	SIGNOFF_DEFINES="-D build=$(METAL_ECO_BUILD) -D guard=$(GUARD_BUILD) -D start=$(METAL_ECO_FROM)"
METAL_ECO_CHECKS := metal-eco-held metal-eco-equiv metal-eco-slack metal-eco-rejects clock-skew pin-file grid-em views \
	views-check

.PHONY: final-eco-signoff final-eco-signoff-release
final-eco-signoff: $(MEB)/1_synth.v
	$(METAL_ECO_SIGNOFF_MAKE) SIGNOFF_CHECKS="$(METAL_ECO_CHECKS)" signoff-revision

final-eco-signoff-release: $(MEB)/1_synth.v
	$(METAL_ECO_SIGNOFF_MAKE) signoff-release
