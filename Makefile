# Kauri-TRN build: RTL checks, synthesis, layout, hand-off views and sign-off

export PDK_ROOT ?= /opt/pdk

DESIGN      := kauri_trn
BUILD       := build
OUT         := $(BUILD)/$(DESIGN)
STAMPS      := $(BUILD)/stamps
THREADS     ?= 8
LANES       := $(shell sed -n 's/.*parameter LANES *= *\([0-9]*\).*/\1/p' rtl/kauri_trn.v)
PLATFORM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref

RTL_FILES   := $(sort $(wildcard rtl/*.v))
SDC_FILES   := constraints/func.sdc constraints/shift.sdc
VIEW_FILES  := $(sort $(wildcard views/*))

.PHONY: all test lint bench synth floorplan place cts route gds views signoff clean FORCE

all: place

# Content stamps: a stage is redone when the content of its inputs changes
$(STAMPS)/rtl.sha: FORCE
	@scripts/content_stamp.sh $@ $(RTL_FILES)

$(STAMPS)/sdc.sha: FORCE
	@scripts/content_stamp.sh $@ $(SDC_FILES)

$(STAMPS)/views.sha: FORCE
	@scripts/content_stamp.sh $@ $(VIEW_FILES)

FORCE:

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/handoff.mk

clean:
	rm -rf $(OUT) $(STAMPS)

# Continuous integration: function checks and the counters' unit bench, the flow
# through global placement, equivalence of the placed netlist, early sign-off,
# the floorplan rules, the supply feed points and the pad list against the
# layout, the four-state reset check and the scan shift through every chain
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: ci ci-function ci-early ci-pads

# The sign-off's supply feed points follow the pads of the layout
.PHONY: power_sources check_power_sources

power_sources: $(OUT)/2_floorplan.def
	scripts/power_sources.py --write $< $(SIGNOFF_CONFIG)

check_power_sources: $(OUT)/3_place.def
	scripts/power_sources.py --check $< $(SIGNOFF_CONFIG)

ci: ci-function unit_bench unit_bench_selftest bench_selftest place equiv ci-early check_floorplan check_floorplan_selftest \
    check_power_sources ci-pads xcheck scan_sim scan_sim_selftest
	@echo "ci: every step passed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-function

# The pad list against the placed layout, whose pads are the final ones
ci-pads: $(OUT)/3_place.def
	$(MAKE) check_pads check_pads_selftest PAD_DEF=$(OUT)/3_place.def

ci-early: $(OUT)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/3_place.def --out $(BUILD)/signoff/ci-early

# Whole sign-off from a clean checkout: the command, then the project's own
# checks on the final layout; every step runs, and the target fails if any did
.PHONY: signoff

signoff:
	@status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) layout_checks layout_checks_selftest || status=1; \
	$(MAKE) scan_sim NETLIST=$(OUT)/6_final.v SCAN_CHAINS=$(OUT)/scan_chains.txt || status=1; \
	$(MAKE) xcheck NETLIST=$(OUT)/6_final.v || status=1; \
	exit $$status
