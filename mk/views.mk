# Hand-off views of a built revision

VIEWS_DIR = $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_THREADS ?= 4
VIEW_RUN = BUILD_DIR=$(BUILD) DESIGN=$(DESIGN) FLOW_THREADS=$(VIEW_THREADS) VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN)
VIEW_INPUTS = $(addprefix $(BUILD)/,12_final.odb 12_final.def 12_final.gds)

.PHONY: views views-check views-damaged

# Write the views from the final stage
# The final stage is required, not rebuilt, so that the views of a signed-off build always come
# from the layout that was signed off.
views:
	for input in $(VIEW_INPUTS); do
	  test -s $$input || { echo "views: $$input is missing, build the final stage first"; exit 1; }
	done
	mkdir -p $(VIEWS_DIR)/logs
	VIEW_STEP=layout $(VIEW_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/logs/layout.log
	for corner in $(VIEW_CORNERS); do
	  VIEW_STEP=extract VIEW_CORNER=$$corner $(VIEW_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/logs/extract_$$corner.log
	done
	for mode in $(VIEW_MODES); do
	  VIEW_STEP=constraints VIEW_MODE=$$mode $(VIEW_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/logs/constraints_$$mode.log
	done
	for corner in $(VIEW_CORNERS); do
	  VIEW_STEP=model VIEW_CORNER=$$corner $(VIEW_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/logs/model_$$corner.log
	done
	python3 scripts/pin_file.py --def $(BUILD)/12_final.def --out $(VIEWS_DIR)/$(DESIGN).pins --reference $(PIN_REFERENCE) 2>&1 \
		| tee $(VIEWS_DIR)/logs/pin_file.log
	ls -l $(VIEWS_DIR)

# Read the abstract and the models back in a small top and compare with the routed block
views-check:
	failed=0
	for corner in $(VIEW_CORNERS); do
	  for step in block budgets top; do
	    if ! CHECK_STEP=$$step VIEW_CORNER=$$corner $(VIEW_RUN) flow/views_check.tcl 2>&1 \
	        | tee $(VIEWS_DIR)/logs/check_$${step}_$$corner.log | grep 'views-check'; then
	      echo "views-check: $$corner FAILED at $$step"
	      failed=1
	      break
	    fi
	  done
	done
	[ $$failed -eq 0 ]

# Show the comparison failing on damaged views
views-damaged:
	BUILD=$(BUILD) VIEWS_DIR=$(VIEWS_DIR) PNR_RUN="$(PNR_RUN)" FLOW_THREADS=$(VIEW_THREADS) tests/views/run_damaged_views.sh 2>&1 \
		| tee $(VIEWS_DIR)/logs/damaged_views.log
