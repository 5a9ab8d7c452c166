# Hand-off: the pad list in package order and its check, and the clock tree and IR
# reports of the views, with python3 and openroad

PAD_DEF  ?= $(OUT)/6_final.def
PAD_LEFS := $(ORFS_IHP)/lef/sg13g2_io.lef $(ORFS_IHP)/lef/bondpad_70x70.lef

.PHONY: pad_list check_pads check_pads_selftest

# The committed pad list, regenerated from the layout
pad_list: $(PAD_DEF)
	python3 scripts/pad_list.py $(PAD_DEF) $(PAD_LEFS) --output doc/pads.rst

check_pads: $(PAD_DEF)
	python3 scripts/pad_list.py $(PAD_DEF) $(PAD_LEFS) --check doc/pads.rst

# The check must reject two pads of one side swapped, against a list of the unswapped
# layout, and a pad on the wrong side, against a list of that same layout
check_pads_selftest: $(PAD_DEF)
	@mkdir -p $(OUT)/selftest $(LOGS)
	python3 scripts/pad_list.py $(PAD_DEF) $(PAD_LEFS) --output $(OUT)/selftest/pads.rst > /dev/null
	tests/cases/pad_swap.sh $(PAD_DEF) $(OUT)/selftest/pad_swapped_pair.def u_pad_pix_data_2 u_pad_pix_data_3
	@if python3 scripts/pad_list.py $(OUT)/selftest/pad_swapped_pair.def $(PAD_LEFS) --check $(OUT)/selftest/pads.rst \
	    > $(LOGS)/check_pads_swapped_pair.log 2>&1; then echo "pad check passed two swapped pads"; exit 1; fi
	@grep -q "u_pad_pix_data_2" $(LOGS)/check_pads_swapped_pair.log || \
	    { echo "pad check failed without naming the swapped pads"; cat $(LOGS)/check_pads_swapped_pair.log; exit 1; }
	@grep -A4 "^FAIL" $(LOGS)/check_pads_swapped_pair.log
	tests/cases/pad_swap.sh $(PAD_DEF) $(OUT)/selftest/pad_wrong_side.def u_pad_pix_clk u_pad_res_clk
	python3 scripts/pad_list.py $(OUT)/selftest/pad_wrong_side.def $(PAD_LEFS) --output $(OUT)/selftest/pad_wrong_side.rst > /dev/null
	@if python3 scripts/pad_list.py $(OUT)/selftest/pad_wrong_side.def $(PAD_LEFS) --check $(OUT)/selftest/pad_wrong_side.rst \
	    > $(LOGS)/check_pads_wrong_side.log 2>&1; then echo "pad check passed pix_clk on the east side"; exit 1; fi
	@grep -q "^FAIL: pix_clk is on the east side" $(LOGS)/check_pads_wrong_side.log || \
	    { echo "pad check failed without naming pix_clk"; cat $(LOGS)/check_pads_wrong_side.log; exit 1; }
	@grep "^FAIL" $(LOGS)/check_pads_wrong_side.log

$(VIEW_OUT)/$(DESIGN)_pads.rst: $(OUT)/6_final.def scripts/pad_list.py
	@mkdir -p $(@D)
	python3 scripts/pad_list.py $(OUT)/6_final.def $(PAD_LEFS) --output $@

# The clock tree check exits 1 on a miss, which the report states; any other end,
# or a log without the verdict, is a failure. It reads the slow SPEF of a sign-off
# run of this layout (SIGNOFF_RUN), as the layout checks do.
$(VIEW_OUT)/$(DESIGN)_clock_tree.rpt: $(OUT)/6_final.def scripts/check_clock_tree.tcl constraints/func.sdc flow/settings.tcl $(VIEW_FILES) \
        $(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef
	@mkdir -p $(@D) $(LOGS)
	CHECK_DEF=$(OUT)/6_final.def SDC_FILE=constraints/func.sdc VIEW_DIR=views \
	    SPEF_FILE=$(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
	    openroad -exit -no_init scripts/check_clock_tree.tcl > $(LOGS)/views_clock_tree.log 2>&1; status=$$?; \
	if { [ $$status -eq 0 ] && grep -q "^clock tree check: passed" $(LOGS)/views_clock_tree.log; } || \
	   { [ $$status -eq 1 ] && grep -q "^clock tree check: [0-9]* failures" $(LOGS)/views_clock_tree.log; }; then \
	    grep -E "^(FAIL|clock)" $(LOGS)/views_clock_tree.log > $@; \
	else tail -n 20 $(LOGS)/views_clock_tree.log; exit 1; fi

# Drop and strap current from a sign-off run of this layout (SIGNOFF_RUN)
IR_NETS := VDD VSS AVDD AVSS

$(VIEW_OUT)/$(DESIGN)_ir.rpt: $(OUT)/6_final.def scripts/ir_report.py scripts/check_analog_supply.py \
        $(foreach net,$(IR_NETS),$(SIGNOFF_RUN)/ir/$(net).voltage.csv $(SIGNOFF_RUN)/ir/$(net).current.csv)
	@mkdir -p $(@D)
	python3 scripts/ir_report.py $(SIGNOFF_RUN)/ir $(ORFS_IHP)/lef/sg13g2_tech.lef $(OUT)/6_final.def > $@.partial || \
	    { cat $@.partial; rm -f $@.partial $@; exit 1; }
	mv $@.partial $@
