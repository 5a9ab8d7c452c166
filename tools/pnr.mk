# Place and route with laypnr, checks and pictures with openroad

PNR          := laypnr
PNR_SEED     ?= 42
PNR_THREADS  := $(shell t=$(THREADS); echo $$(( t < 8 ? t : 8 )))
FLOW_FILES   := $(sort $(wildcard flow/*.tcl))
LOGS         := $(OUT)/logs

export FLOW_HOME ?= /opt/orfs/flow

PNR_ENV = DESIGN=$(DESIGN) RESULTS_DIR=$(OUT) SDC_FILE=constraints/func.sdc VIEW_DIR=views \
          NUM_CORES=$(PNR_THREADS) OR_SEED=$(PNR_SEED)

.PHONY: check_floorplan check_floorplan_selftest layout_picture

$(STAMPS)/flow.sha: FORCE
	@scripts/content_stamp.sh $@ $(FLOW_FILES)

# A failed stage leaves no outputs behind, so make never takes them for done
define run_stage
	@mkdir -p $(LOGS)
	$(PNR_ENV) $(PNR) -exit flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || \
	    { tail -n 30 $(LOGS)/$(2).log; rm -f $(OUT)/$(2).odb $(OUT)/$(2).def $(OUT)/$(2).v; exit 1; }
endef

floorplan: $(OUT)/2_floorplan.odb

$(OUT)/2_floorplan.odb $(OUT)/2_floorplan.def $(OUT)/2_floorplan.v $(OUT)/pad_order.txt &: \
        $(OUT)/1_synth.v $(STAMPS)/views.sha $(STAMPS)/flow.sha
	$(call run_stage,floorplan,2_floorplan)
	@grep -hE "^(scan|analog|pdn):" $(LOGS)/2_floorplan.log

place: $(OUT)/3_place.odb

$(OUT)/3_place.odb $(OUT)/3_place.def $(OUT)/3_place.v $(OUT)/scan_chains.txt &: \
        $(OUT)/2_floorplan.odb $(STAMPS)/sdc.sha $(STAMPS)/flow.sha
	$(call run_stage,place,3_place)
	@grep -hE "^(scan:|Design area|worst slack|tns|without)|GRT-9011|^Total " $(LOGS)/3_place.log

# Floorplan rules on the placed layout
check_floorplan: $(OUT)/3_place.def $(OUT)/scan_chains.txt
	CHECK_DEF=$(OUT)/3_place.def SCAN_CHAINS=$(OUT)/scan_chains.txt VIEW_DIR=views \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|note|utilization|sram supply|scan chains|floorplan check)" $(LOGS)/check_floorplan.log; exit $$status

# The check must reject a layout with one SRAM turned by 90 degrees
check_floorplan_selftest: $(OUT)/3_place.def
	@mkdir -p $(OUT)/selftest
	tests/cases/rotated_macro.sh $(OUT)/3_place.def $(OUT)/selftest/rotated_macro.def
	@if CHECK_DEF=$(OUT)/selftest/rotated_macro.def VIEW_DIR=views \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_selftest.log 2>&1; then \
	    echo "floorplan check passed a rotated macro"; exit 1; \
	fi
	@grep -E "^FAIL" $(LOGS)/check_floorplan_selftest.log | head -n 5

layout_picture: doc/layout.png

doc/layout.png: $(OUT)/3_place.def scripts/layout_picture.tcl
	LAYOUT_DEF=$(OUT)/3_place.def LAYOUT_PNG=$@ VIEW_DIR=views QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1 || \
	    { tail -n 20 $(LOGS)/layout_picture.log; exit 1; }
