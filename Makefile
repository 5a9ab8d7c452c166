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

clean:
	rm -rf $(OUT) $(STAMPS)
