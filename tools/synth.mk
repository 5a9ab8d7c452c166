# Synthesis with gatesyn and the equivalence check with eqcheck

SYNTH_NETLIST := $(OUT)/1_synth.v
SYNTH_THREADS := $(shell t=$(THREADS); echo $$(( t < 8 ? t : 8 )))
IO_LIB         = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
ANALOG_PAD_LIB := signoff/sg13g2_IOPadAnalog.lib

.PHONY: equiv

synth: $(SYNTH_NETLIST)

# LANES changes the netlist but no file
$(STAMPS)/lanes: FORCE
	@mkdir -p $(@D)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

$(SYNTH_NETLIST): $(STAMPS)/rtl.sha $(STAMPS)/sdc.sha $(STAMPS)/views.sha $(STAMPS)/lanes $(ANALOG_PAD_LIB) tools/synth.tcl
	@mkdir -p $(OUT)/reports $(OUT)/logs
	rm -rf $(OUT)/synth_hints
	gatesyn tools/synth.tcl $(OUT) $(LANES) $(SYNTH_THREADS) $(IO_LIB) $(ANALOG_PAD_LIB) constraints/func.sdc $(RTL_FILES) \
	    > $(OUT)/logs/1_synth.log 2>&1 || { tail -n 20 $(OUT)/logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040" $(OUT)/logs/1_synth.log || true
	@cat $(OUT)/reports/synth_counts.rpt

# Equivalence of a netlist with the RTL: make equiv NETLIST=...
NETLIST ?= $(OUT)/3_place.v

equiv: $(NETLIST)
	tools/eqcheck/run.sh $(NETLIST) $(OUT)/equiv $(LANES) $(SYNTH_THREADS) $(OUT)/synth_hints $(RTL_FILES)
