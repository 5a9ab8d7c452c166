# Place and route with laypnr, checks and pictures with openroad

PNR          := laypnr
PNR_SEED     ?= 42
PNR_THREADS  := $(shell t=$(THREADS); echo $$(( t < 8 ? t : 8 )))
LOGS         := $(OUT)/logs

export FLOW_HOME ?= /opt/orfs/flow

PNR_ENV = DESIGN=$(DESIGN) RESULTS_DIR=$(OUT) SDC_FILE=constraints/func.sdc VIEW_DIR=views \
          NUM_CORES=$(PNR_THREADS) OR_SEED=$(PNR_SEED)

.PHONY: check_floorplan check_floorplan_selftest layout_picture final

# Each stage is redone when its own scripts or the settings change
STAGE_SCRIPTS_floorplan := setup sram_read floorplan pads macros scan_swap pdn analog_straps
STAGE_SCRIPTS_place     := setup sram_read place spares spare_keep scan_stitch
STAGE_SCRIPTS_tree      := corners sram_read spare_keep clock_tree
STAGE_SCRIPTS_balance   := corners sram_read spare_keep clock_balance
STAGE_SCRIPTS_cts       := corners sram_read spare_keep cts
STAGE_SCRIPTS_shift     := corners sram_read spare_keep shift_hold
STAGE_SCRIPTS_route     := corners sram_read spare_keep route row_fill
STAGE_SCRIPTS_final     := corners sram_read spare_keep finish eco
# and its data: the clock leaf table that the ECO applies
STAGE_DATA_final        := flow/clock_leaf_delays.txt

$(STAMPS)/flow_%.sha: FORCE
	@scripts/content_stamp.sh $@ flow/settings.tcl $(patsubst %,flow/%.tcl,$(STAGE_SCRIPTS_$*)) $(STAGE_DATA_$*)

# A failed stage leaves no outputs behind, so make never takes them for done
define run_stage
	@mkdir -p $(LOGS)
	$(PNR_ENV) $(3) $(PNR) -exit flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || \
	    { tail -n 30 $(LOGS)/$(2).log; rm -f $(OUT)/$(2).odb $(OUT)/$(2).def $(OUT)/$(2).v; exit 1; }
endef

floorplan: $(OUT)/2_floorplan.odb

$(OUT)/2_floorplan.odb $(OUT)/2_floorplan.def $(OUT)/2_floorplan.v $(OUT)/pad_order.txt &: \
        $(OUT)/1_synth.v $(STAMPS)/views.sha $(STAMPS)/flow_floorplan.sha
	$(call run_stage,floorplan,2_floorplan)
	@grep -hE "^(scan|analog|pdn):" $(LOGS)/2_floorplan.log

place: $(OUT)/3_place.odb

$(OUT)/3_place.odb $(OUT)/3_place.def $(OUT)/3_place.v $(OUT)/scan_chains.txt &: \
        $(OUT)/2_floorplan.odb $(STAMPS)/sdc.sha $(STAMPS)/flow_place.sha
	$(call run_stage,place,3_place)
	@grep -hE "^(spares:|scan:|Design area|worst slack|tns|without)|GRT-9011|^Total " $(LOGS)/3_place.log

# The router's tree builder misses the insertion limit on this chip (runs/), so
# openroad builds the trees and laypnr repairs on them
cts: $(OUT)/4_cts.odb

$(OUT)/4_0_tree.def: $(OUT)/3_place.def $(STAMPS)/sdc.sha $(STAMPS)/flow_tree.sha
	@mkdir -p $(LOGS)
	$(PNR_ENV) openroad -exit -no_init flow/clock_tree.tcl > $(LOGS)/4_0_tree.log 2>&1 || \
	    { tail -n 30 $(LOGS)/4_0_tree.log; rm -f $@; exit 1; }
	@grep -h "^cts:" $(LOGS)/4_0_tree.log

# Balance in a session of its own: the timer's clocks are only right on a fresh read
$(OUT)/4_cts_tree.def: $(OUT)/4_0_tree.def $(STAMPS)/flow_balance.sha
	$(PNR_ENV) openroad -exit -no_init flow/clock_balance.tcl > $(LOGS)/4_1_tree.log 2>&1 || \
	    { tail -n 30 $(LOGS)/4_1_tree.log; rm -f $@; exit 1; }
	@grep -h "^cts:" $(LOGS)/4_1_tree.log

$(OUT)/4_1_cts.odb $(OUT)/4_1_cts.def $(OUT)/4_1_cts.v &: $(OUT)/4_cts_tree.def $(STAMPS)/flow_cts.sha
	$(call run_stage,cts,4_1_cts)
	@grep -hA4 "^\(trees built\|repaired\):" $(LOGS)/4_1_cts.log

# Hold in scan shift, in a session that reads the shift constraints alone
$(OUT)/4_cts.odb $(OUT)/4_cts.def $(OUT)/4_cts.v &: $(OUT)/4_1_cts.odb $(STAMPS)/flow_shift.sha
	$(call run_stage,shift_hold,4_cts,SDC_FILE=constraints/shift.sdc)
	@grep -hA4 "^shift, " $(LOGS)/4_cts.log

route: $(OUT)/5_route.odb

$(OUT)/5_route.odb $(OUT)/5_route.def $(OUT)/5_route.v &: $(OUT)/4_cts.odb $(STAMPS)/flow_route.sha
	@mkdir -p $(OUT)/reports
	$(call run_stage,route,5_route)
	@grep -hE "GRT-9038|violations are left|Number of violations" $(LOGS)/5_route.log | tail -n 3

final: $(OUT)/6_final.odb

$(OUT)/6_final.odb $(OUT)/6_final.def $(OUT)/6_final.v &: $(OUT)/5_route.odb $(STAMPS)/flow_final.sha
	$(call run_stage,finish,6_final)
	@grep -hA4 "^extracted:" $(LOGS)/6_final.log

# GDS: the kit's cell layouts merged by KLayout, the seal ring in the top cell, then metal fill
KLAYOUT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ORFS_IHP    := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS    := $(ORFS_IHP)/lef/sg13g2_tech.lef $(ORFS_IHP)/lef/sg13g2_stdcell.lef $(ORFS_IHP)/lef/sg13g2_io.lef \
               $(ORFS_IHP)/lef/bondpad_70x70.lef $(ORFS_IHP)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
               $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
               $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(abspath views/analog_monitor.lef)
GDS_CELLS   := $(ORFS_IHP)/gds/sg13g2_stdcell.gds $(ORFS_IHP)/gds/sg13g2_io.gds $(ORFS_IHP)/gds/bondpad_70x70.gds \
               $(ORFS_IHP)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
               $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
               $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

gds: $(OUT)/6_final.gds

$(OUT)/6_final.gds: $(OUT)/6_final.def flow/stream_gds.py flow/fill.drc $(GDS_LEFS)
	klayout -zz -r flow/stream_gds.py -rd def_file=$(abspath $(OUT)/6_final.def) -rd out_file=$(abspath $(OUT)/6_1_streamed.gds) \
	    -rd lyt_file=$(ORFS_IHP)/sg13g2.lyt -rd map_file=$(ORFS_IHP)/sg13g2.map -rd "lef_files=$(GDS_LEFS)" \
	    -rd "gds_files=$(GDS_CELLS)" -rd black_boxes=analog_monitor > $(LOGS)/6_2_stream.log 2>&1 || \
	    { tail -n 20 $(LOGS)/6_2_stream.log; exit 1; }
	@grep -h "^stream:" $(LOGS)/6_2_stream.log
	@# The seal ring cell takes its width along y and its height along x, so the die's are swapped
	die=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2/p' $(OUT)/6_final.def); \
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd width=$$(echo $$die | awk '{print $$2 / 1000}') \
	    -rd height=$$(echo $$die | awk '{print $$1 / 1000}') -rd input=$(abspath $(OUT)/6_1_streamed.gds) \
	    -rd output=$(abspath $(OUT)/6_2_sealed.gds) > $(LOGS)/6_3_seal.log 2>&1 || { tail -n 20 $(LOGS)/6_3_seal.log; exit 1; }
	klayout -b -r flow/fill.drc -rd input=$(abspath $(OUT)/6_2_sealed.gds) -rd output=$(abspath $@.partial) \
	    -rd threads=$(PNR_THREADS) > $(LOGS)/6_4_fill.log 2>&1 || { tail -n 20 $(LOGS)/6_4_fill.log; rm -f $@.partial; exit 1; }
	mv $@.partial $@
	@grep -h "^fill:" $(LOGS)/6_4_fill.log

# Floorplan rules on the placed layout
check_floorplan: $(OUT)/3_place.def $(OUT)/scan_chains.txt
	CHECK_STAGE=placed CHECK_DEF=$(OUT)/3_place.def SCAN_CHAINS=$(OUT)/scan_chains.txt VIEW_DIR=views \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|note|utilization|sram supply|scan chains|spare|floorplan check)" $(LOGS)/check_floorplan.log; exit $$status

# The check must reject a layout with one SRAM turned by 90 degrees, and one
# whose spare groups miss a cell, a tile, a unit and their footprint
SPARE_FAILURES := "misses sg13g2_nand2_1" "holds no spare group" "has no spare group spare_spi_slave" \
                  "spare_regfile spreads" "spare_regfile lies"

check_floorplan_selftest: $(OUT)/3_place.def $(OUT)/scan_chains.txt
	@mkdir -p $(OUT)/selftest
	tests/cases/rotated_macro.sh $(OUT)/3_place.def $(OUT)/selftest/rotated_macro.def
	@if CHECK_DEF=$(OUT)/selftest/rotated_macro.def VIEW_DIR=views \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_selftest.log 2>&1; then \
	    echo "floorplan check passed a rotated macro"; exit 1; \
	fi
	@grep -E "^FAIL" $(LOGS)/check_floorplan_selftest.log | head -n 5
	tests/cases/spare_gaps.sh $(OUT)/3_place.def $(OUT)/selftest/spare_gaps.def
	@if CHECK_STAGE=placed CHECK_DEF=$(OUT)/selftest/spare_gaps.def SCAN_CHAINS=$(OUT)/scan_chains.txt VIEW_DIR=views \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_spare_selftest.log 2>&1; then \
	    echo "floorplan check passed broken spare groups"; exit 1; \
	fi
	@for failure in $(SPARE_FAILURES); do \
	    grep -q "^FAIL: .*$$failure" $(LOGS)/check_floorplan_spare_selftest.log || \
	        { echo "floorplan check did not fail on: $$failure"; exit 1; }; \
	done
	@grep -E "^FAIL" $(LOGS)/check_floorplan_spare_selftest.log

layout_picture: doc/layout.png

doc/layout.png: $(OUT)/6_final.def scripts/layout_picture.tcl
	LAYOUT_DEF=$(OUT)/6_final.def LAYOUT_PNG=$@ VIEW_DIR=views QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1 || \
	    { tail -n 20 $(LOGS)/layout_picture.log; exit 1; }

# Hand-off views in build/kauri_trn/views/. Each corner's Liberty and SPEF come from a
# laypnr session of its own, the abstract and netlist from the slow one, and each mode
# and corner gets a timing summary on that corner's SPEF. tools/handoff.mk adds the
# pad list, the clock tree report and the IR report.
VIEW_OUT     := $(OUT)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   := func shift
VIEW_SPEFS   := $(VIEW_CORNERS:%=$(VIEW_OUT)/$(DESIGN)_%.spef)
# Each speed grade gets its own constraints and timing summaries; Liberty, SPEF,
# abstract, netlist and GDS are those of the one layout
VIEW_GRADES  := 120 133
VIEW_SDCS    := $(foreach grade,$(VIEW_GRADES),$(VIEW_MODES:%=$(VIEW_OUT)/$(DESIGN)_$(grade)_%.sdc))
VIEW_TIMING  := $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEW_OUT)/$(DESIGN)_timing_$(grade)_$(mode)_%.rpt)))

views: $(VIEW_OUT)/$(DESIGN).gds $(VIEW_OUT)/$(DESIGN).lef $(VIEW_OUT)/$(DESIGN).v \
       $(VIEW_CORNERS:%=$(VIEW_OUT)/$(DESIGN)_%.lib) $(VIEW_SPEFS) $(VIEW_SDCS) \
       $(VIEW_OUT)/$(DESIGN)_pads.rst $(VIEW_TIMING) $(VIEW_OUT)/$(DESIGN)_ir.rpt
	@grep -h "^timing summary:" $(VIEW_TIMING)
	@tail -n 1 $(VIEW_OUT)/$(DESIGN)_ir.rpt
	@ls $(VIEW_OUT)

$(VIEW_OUT)/$(DESIGN).gds: $(OUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# A grade's constraints stand alone: its core period ahead of the committed file
define view_sdc
$(VIEW_OUT)/$(DESIGN)_$(1)_%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	{ echo "# Kauri-TRN $(1) MHz grade: the core period that the constraints below read"; \
	  echo "set ::env(CLK_PERIOD) $(GRADE_PERIOD_$(1))"; echo; cat $$<; } > $$@
endef
$(foreach grade,$(VIEW_GRADES),$(eval $(call view_sdc,$(grade))))

# The nominal parasitics, extracted by openroad from the final DEF as the sign-off
# extracts them; each corner's session scales them
$(VIEW_OUT)/$(DESIGN).nominal.spef: $(OUT)/6_final.def flow/views_extract.tcl flow/settings.tcl $(VIEW_FILES)
	@mkdir -p $(LOGS) $(VIEW_OUT)
	$(PNR_ENV) openroad -exit -no_init flow/views_extract.tcl > $(LOGS)/views_extract.log 2>&1 || \
	    { tail -n 20 $(LOGS)/views_extract.log; rm -f $@ $@.partial; exit 1; }

$(VIEW_OUT)/$(DESIGN)_%.lib $(VIEW_OUT)/$(DESIGN)_%.spef: $(OUT)/6_final.odb $(VIEW_OUT)/$(DESIGN).nominal.spef flow/views.tcl flow/settings.tcl $(VIEW_FILES)
	@mkdir -p $(LOGS) $(VIEW_OUT)
	$(PNR_ENV) VIEW_CORNER=$(firstword $(subst _, ,$*)) $(PNR) -exit flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || \
	    { tail -n 20 $(LOGS)/views_$*.log; rm -f $(VIEW_OUT)/$(DESIGN)_$*.lib $(VIEW_OUT)/$(DESIGN)_$*.spef; exit 1; }

$(VIEW_OUT)/$(DESIGN).lef $(VIEW_OUT)/$(DESIGN).v: $(VIEW_OUT)/$(DESIGN)_slow_1p08V_125C.lib
	@test -s $@ || { echo "the slow views session wrote no $@"; exit 1; }

# One session a grade, mode and corner; the stem is the grade, the mode, then the corner
$(VIEW_OUT)/$(DESIGN)_timing_%.rpt: $(OUT)/6_final.odb $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_FILES) flow/settings.tcl \
        scripts/timing_summary.tcl doc/interface.rst $(VIEW_OUT)/$(DESIGN)_clock_tree.rpt
	$(PNR_ENV) SDC_FILE=$(VIEW_OUT)/$(DESIGN)_$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)).sdc \
	    SUMMARY_MODE=$(word 2,$(subst _, ,$*)) VIEW_CORNER=$(word 3,$(subst _, ,$*)) \
	    INTERFACE_DOC=doc/interface.rst CLOCK_TREE_REPORT=$(VIEW_OUT)/$(DESIGN)_clock_tree.rpt SUMMARY_REPORT=$@.partial \
	    $(PNR) -exit scripts/timing_summary.tcl > $(LOGS)/views_timing_$*.log 2>&1 || \
	    { tail -n 20 $(LOGS)/views_timing_$*.log; rm -f $@.partial $@; exit 1; }
	mv $@.partial $@

# Sign-off of the layout from a clean build; SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-run: $(OUT)/6_final.gds $(OUT)/6_final.def
	@status=0; \
	signoff run signoff/$(DESIGN).toml --out $(BUILD)/signoff/$(DESIGN) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(DESIGN)_133.toml --out $(BUILD)/signoff/$(DESIGN)_133 $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# Own checks on the final layout, each with a case that it must reject
FINAL_LEFS := views/analog_monitor.lef $(ORFS_IHP)/lef/sg13g2_stdcell.lef $(ORFS_IHP)/lef/sg13g2_io.lef \
              $(ORFS_IHP)/lef/bondpad_70x70.lef $(ORFS_IHP)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
              $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
              $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
SIGNOFF_RUN ?= $(BUILD)/signoff/$(DESIGN)

.PHONY: layout_checks check_final_floorplan check_clock_tree check_monitor_zone check_analog_supply \
        layout_checks_selftest

layout_checks: check_final_floorplan check_clock_tree check_monitor_zone check_analog_supply check_pads check_power_sources

check_final_floorplan: $(OUT)/6_final.def $(OUT)/scan_chains.txt
	CHECK_DEF=$(OUT)/6_final.def SCAN_CHAINS=$(OUT)/scan_chains.txt VIEW_DIR=views \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(LOGS)/check_final_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|note|utilization|sram supply|scan chains|spare|floorplan check)" $(LOGS)/check_final_floorplan.log; exit $$status

# On the sign-off run's extracted wires at slow
check_clock_tree: $(OUT)/6_final.def
	CHECK_DEF=$(OUT)/6_final.def SDC_FILE=constraints/func.sdc VIEW_DIR=views \
	    SPEF_FILE=$(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
	    openroad -exit -no_init scripts/check_clock_tree.tcl > $(LOGS)/check_clock_tree.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|clock|  (earliest|latest))" $(LOGS)/check_clock_tree.log; exit $$status

check_monitor_zone: $(OUT)/6_final.def
	scripts/check_monitor_zone.py $(OUT)/6_final.def $(FINAL_LEFS)

# Needs a sign-off run of the layout for its drop and current files
check_analog_supply:
	scripts/check_analog_supply.py $(SIGNOFF_RUN)/ir $(ORFS_IHP)/lef/sg13g2_tech.lef $(OUT)/6_final.def

# Each check must reject a layout that breaks its rule
layout_checks_selftest: $(OUT)/6_final.def
	@mkdir -p $(OUT)/selftest
	tests/cases/monitor_intruder.sh $(OUT)/6_final.def $(OUT)/selftest/monitor_intruder.def
	@if scripts/check_monitor_zone.py $(OUT)/selftest/monitor_intruder.def $(FINAL_LEFS) > $(LOGS)/check_monitor_zone_selftest.log 2>&1; then \
	    echo "monitor zone check passed a cell in the keep-out"; exit 1; fi
	@grep "^FAIL" $(LOGS)/check_monitor_zone_selftest.log | head -n 3
	@if CHECK_DEF=$(OUT)/6_final.def SDC_FILE=tests/cases/heavy_clock_nets.sdc VIEW_DIR=views \
	    openroad -exit -no_init scripts/check_clock_tree.tcl > $(LOGS)/check_clock_tree_selftest.log 2>&1; then \
	    echo "clock tree check passed a late clock"; exit 1; fi
	@grep "^FAIL" $(LOGS)/check_clock_tree_selftest.log | head -n 3
	@if CHECK_DEF=$(OUT)/6_final.def SDC_FILE=tests/cases/late_sram_clocks.sdc VIEW_DIR=views \
	    openroad -exit -no_init scripts/check_clock_tree.tcl > $(LOGS)/check_clock_tree_sram_selftest.log 2>&1; then \
	    echo "clock tree check passed late SRAM clocks"; exit 1; fi
	@grep -q "^FAIL: .*SRAM clock lead" $(LOGS)/check_clock_tree_sram_selftest.log || \
	    { echo "clock tree check failed late SRAM clocks without naming a lead"; tail -n 5 $(LOGS)/check_clock_tree_sram_selftest.log; exit 1; }
	@grep "^FAIL: .*SRAM clock lead" $(LOGS)/check_clock_tree_sram_selftest.log | head -n 3
	tests/cases/spare_on_gate.sh $(OUT)/6_final.def $(OUT)/selftest/spare_on_gate.def
	@if CHECK_DEF=$(OUT)/selftest/spare_on_gate.def SDC_FILE=constraints/func.sdc VIEW_DIR=views \
	    openroad -exit -no_init scripts/check_clock_tree.tcl > $(LOGS)/check_clock_tree_spare_gate_selftest.log 2>&1; then \
	    echo "clock tree check passed a spare flop on a clock gate copy"; exit 1; fi
	@grep -q "^FAIL: spare flop .* takes its clock from the clock gate" $(LOGS)/check_clock_tree_spare_gate_selftest.log || \
	    { echo "clock tree check did not name the spare flop on a clock gate copy"; tail -n 5 $(LOGS)/check_clock_tree_spare_gate_selftest.log; exit 1; }
	@grep "^FAIL: spare flop" $(LOGS)/check_clock_tree_spare_gate_selftest.log | head -n 3
	@if CHECK_DEF=$(OUT)/6_final.def SDC_FILE=tests/cases/heavy_spare_leaves.sdc VIEW_DIR=views \
	    openroad -exit -no_init scripts/check_clock_tree.tcl > $(LOGS)/check_clock_tree_spare_slew_selftest.log 2>&1; then \
	    echo "clock tree check passed slow spare leaves"; exit 1; fi
	@grep -q "^FAIL: spare flop .* clock slew" $(LOGS)/check_clock_tree_spare_slew_selftest.log || \
	    { echo "clock tree check did not fail the slow spare leaves"; tail -n 5 $(LOGS)/check_clock_tree_spare_slew_selftest.log; exit 1; }
	@grep "^FAIL: spare flop .* clock slew" $(LOGS)/check_clock_tree_spare_slew_selftest.log | head -n 3
	tests/cases/analog_drop.sh $(SIGNOFF_RUN)/ir $(OUT)/selftest/analog_drop
	@if scripts/check_analog_supply.py $(OUT)/selftest/analog_drop $(ORFS_IHP)/lef/sg13g2_tech.lef $(OUT)/6_final.def \
	    > $(LOGS)/check_analog_supply_selftest.log 2>&1; then echo "analog supply check passed a 30 mV drop"; exit 1; fi
	@grep "^FAIL" $(LOGS)/check_analog_supply_selftest.log | head -n 3
