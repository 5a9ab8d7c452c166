# Kauri-TRN build: RTL checks, synthesis, layout, hand-off views and sign-off

export PDK_ROOT ?= /opt/pdk

DESIGN      := kauri_trn
BUILD       := build
OUT         := $(BUILD)/$(DESIGN)
STAMPS      := $(BUILD)/stamps
THREADS     ?= 8
LANES       := $(shell sed -n 's/.*parameter LANES *= *\([0-9]*\).*/\1/p' rtl/kauri_trn.v)
PLATFORM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref

RTL_DIR     ?= rtl
RTL_FILES   := $(sort $(wildcard $(RTL_DIR)/*.v))
SDC_FILES   := constraints/func.sdc constraints/shift.sdc

# Speed grades: one layout signs off at both. It is built and closed at the
# 133 MHz grade's core period; the sign-off of each grade sets its own.
GRADE_PERIOD_120 := 8.333
GRADE_PERIOD_133 := 7.5
LAYOUT_PERIOD    := $(GRADE_PERIOD_133)
export CLK_PERIOD ?= $(LAYOUT_PERIOD)
VIEW_FILES  := $(sort $(wildcard views/*))

.PHONY: all test lint bench synth floorplan place cts route gds views signoff clean FORCE

all: place

# Content stamps: a stage is redone when the content of its inputs changes
$(STAMPS)/rtl.sha: FORCE
	@scripts/content_stamp.sh $@ $(RTL_FILES)

$(STAMPS)/sdc.sha: FORCE
	@mkdir -p $(@D)
	@echo $(CLK_PERIOD) | cmp -s - $(STAMPS)/clk_period || echo $(CLK_PERIOD) > $(STAMPS)/clk_period
	@scripts/content_stamp.sh $@ $(SDC_FILES) $(STAMPS)/clk_period

$(STAMPS)/views.sha: FORCE
	@scripts/content_stamp.sh $@ $(VIEW_FILES)

FORCE:

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/handoff.mk

clean:
	rm -rf $(OUT) $(STAMPS)

# Continuous integration: function checks at both grades, the directed tests
# and the two mutants they must reject,
# the counters' unit bench, the flow through global placement, equivalence of the placed netlist, early sign-off, the floorplan
# rules, the supply feed points and the pad list against the layout, the
# four-state reset check, the scan shift through every chain and one Liberty
# view of each cell at each corner
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CONFIG_133 := signoff/$(DESIGN)_133.toml
# The feed points stand in the part of the configuration that every one shares
SIGNOFF_COMMON := signoff/$(DESIGN)_base.toml

.PHONY: ci ci-function ci-early ci-pads

# The sign-off's supply feed points follow the pads of the layout
.PHONY: power_sources check_power_sources check_power_sources_selftest

power_sources: $(OUT)/2_floorplan.def
	scripts/power_sources.py --write $< $(SIGNOFF_COMMON)

POWER_SOURCES_DEF ?= $(OUT)/3_place.def

check_power_sources: $(POWER_SOURCES_DEF)
	scripts/power_sources.py --check $< $(SIGNOFF_COMMON)

# A VDD pad's strap cut back short of its pad moves that pad's feed points: the
# check must fail on that layout against the committed configuration
check_power_sources_selftest: $(POWER_SOURCES_DEF)
	@mkdir -p $(BUILD)/selftest
	tests/cases/short_strap.sh $< $(BUILD)/selftest/short_strap.def
	@if scripts/power_sources.py --check $(BUILD)/selftest/short_strap.def $(SIGNOFF_COMMON) \
	        > $(BUILD)/selftest/short_strap.log 2>&1; then \
	    echo "the feed point check passed a layout with a strap cut short of its pad"; exit 1; \
	fi; \
	grep -q "^FAIL: the supply feed points" $(BUILD)/selftest/short_strap.log || \
	    { cat $(BUILD)/selftest/short_strap.log; echo "the feed point check failed for another reason"; exit 1; }; \
	grep "^FAIL" $(BUILD)/selftest/short_strap.log

# Each cell has one Liberty view at each corner, in the layout's lists and in
# every timing session of the sign-off runs
.PHONY: check_liberty_once check_liberty_once_selftest check_liberty_signoff

check_liberty_once: ci-early
	scripts/check_liberty_once.py --flow $(BUILD)/signoff/ci-early $(BUILD)/signoff/ci-early-133

check_liberty_signoff:
	scripts/check_liberty_once.py $(BUILD)/signoff/$(DESIGN) $(BUILD)/signoff/$(DESIGN)_133

# The kit's pad library, the platform's at 1.35 V and the analog pad's own view
# in one list define the pads twice: the check must fail on that list
check_liberty_once_selftest:
	@rm -rf $(BUILD)/selftest/liberty_twice
	tests/cases/liberty_twice.sh $(BUILD)/selftest/liberty_twice
	@if scripts/check_liberty_once.py $(BUILD)/selftest/liberty_twice > $(BUILD)/selftest/liberty_twice.log 2>&1; then \
	    echo "the Liberty check passed a list that defines the pads twice"; exit 1; \
	fi; \
	grep -q "sg13g2_IOPadAnalog is defined in" $(BUILD)/selftest/liberty_twice.log || \
	    { cat $(BUILD)/selftest/liberty_twice.log; echo "the Liberty check failed for another reason"; exit 1; }; \
	tail -n 1 $(BUILD)/selftest/liberty_twice.log

ci: ci-function directed_bench directed_bench_133 directed_selftest unit_bench unit_bench_selftest bench_selftest place equiv ci-early check_floorplan check_floorplan_selftest \
    check_power_sources check_power_sources_selftest check_liberty_once check_liberty_once_selftest ci-pads xcheck scan_sim scan_sim_selftest
	@echo "ci: every step passed"

# The RTL's checks at the 120 MHz grade; design and bench again at the 133 MHz grade's clock
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-function
	signoff run $(SIGNOFF_CONFIG_133) --only design,bench --out $(BUILD)/signoff/ci-function-133

# The directed tests again at the 133 MHz grade's clock
.PHONY: directed_bench_133

directed_bench_133:
	$(MAKE) --no-print-directory directed_bench SIM_PERIOD=$(GRADE_PERIOD_133)

# The pad list against the placed layout, whose pads are the final ones
ci-pads: $(OUT)/3_place.def
	$(MAKE) check_pads check_pads_selftest PAD_DEF=$(OUT)/3_place.def

ci-early: $(OUT)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/3_place.def --out $(BUILD)/signoff/ci-early
	signoff run $(SIGNOFF_CONFIG_133) --early $(OUT)/3_place.def --out $(BUILD)/signoff/ci-early-133

# The line buffer SRAMs' clock-pin power that each configuration adds, from a
# sign-off run's activity (SRAM_POWER_RUN); the 120 MHz figure must not pass
# against the 133 MHz run
SRAM_POWER_RUN ?= $(BUILD)/signoff/$(DESIGN)
SRAM_POWER_RUN_133 ?= $(BUILD)/signoff/$(DESIGN)_133

.PHONY: sram_power_check sram_power_check_selftest

sram_power_check:
	scripts/sram_clock_power.py $(SRAM_POWER_RUN) --check signoff/$(DESIGN).toml
	scripts/sram_clock_power.py $(SRAM_POWER_RUN_133) --check signoff/$(DESIGN)_133.toml

sram_power_check_selftest:
	@if scripts/sram_clock_power.py $(SRAM_POWER_RUN_133) --check signoff/$(DESIGN).toml > /dev/null; then \
	    echo "SRAM power check passed the 120 MHz figure against the 133 MHz run"; exit 1; fi
	@scripts/sram_clock_power.py $(SRAM_POWER_RUN_133) --check signoff/$(DESIGN).toml | grep "^FAIL"

# Whole sign-off from a clean checkout: the command at each grade, one after the
# other, then the project's own checks on the final layout; every step runs, and
# the target fails if any did
.PHONY: signoff

signoff:
	@status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) layout_checks layout_checks_selftest || status=1; \
	$(MAKE) check_liberty_signoff || status=1; \
	$(MAKE) scan_sim NETLIST=$(OUT)/6_final.v SCAN_CHAINS=$(OUT)/scan_chains.txt || status=1; \
	$(MAKE) xcheck NETLIST=$(OUT)/6_final.v || status=1; \
	$(MAKE) sram_power_check sram_power_check_selftest || status=1; \
	exit $$status
