# Testbench runs in Verilator and in Poppy's four-state simulation, unit benches in
# Verilator, the scan shift through a gate netlist and the four-state reset check in Poppy

SIM_DIR      ?= $(BUILD)/sim
TB_DIR       ?= tb
SIM_BINARY   := $(SIM_DIR)/obj/Vkauri_tb
SIM_TESTS    := workload resets collisions spi monitor limits
SIM_PERIOD   ?= 8.333
SIM_JOBS     ?= 4
SIM_TIMEOUT  ?= 300
SIM_SEED     ?= 1
TEST         ?= $(SIM_TESTS)

# The kit's pad models drive an inout pin from the chip's input ports, which
# Verilator reports as ASSIGNIN
SIM_FLAGS    := --binary --timing -j $(SIM_JOBS) --top-module kauri_tb \
                -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN

.PHONY: bench bench-build bench-poppy directed_bench scan_sim scan_sim_selftest xcheck xcheck_selftest

$(SIM_DIR)/files.f: $(TB_DIR)/kauri_tb.f $(RTL_FILES)
	@mkdir -p $(SIM_DIR)
	@sed 's|^tb/|$(TB_DIR)/|' $(TB_DIR)/kauri_tb.f > $@
	@for f in $(RTL_FILES); do echo $$f; done >> $@

$(SIM_BINARY): $(SIM_DIR)/files.f $(TB_DIR)/kauri_tb.sv $(TB_DIR)/sram_probes.sv views/analog_monitor.v
	@rm -rf $(SIM_DIR)/obj
	@echo "Building the testbench"
	@verilator $(SIM_FLAGS) -Mdir $(SIM_DIR)/obj -f $(SIM_DIR)/files.f > $(SIM_DIR)/build.log 2>&1 \
	    || { grep -E '%Error' $(SIM_DIR)/build.log | head -20; echo "testbench build failed, see $(SIM_DIR)/build.log"; exit 1; }

bench-build: $(SIM_BINARY)

# A run passes when it exits cleanly, prints no BENCH FAIL and its last line
# other than the simulator's own report is BENCH PASS
bench: $(SIM_BINARY)
	@passed=0; failed=0; \
	for test in $(TEST); do \
	    log=$(SIM_DIR)/$$test.log; \
	    start=$$(date +%s.%N); \
	    timeout $(SIM_TIMEOUT) $(SIM_BINARY) +test=$$test +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        printf 'PASS %-11s %6.2f s\n' $$test $$seconds; passed=$$((passed + 1)); \
	    else \
	        printf 'FAIL %-11s %6.2f s (exit %d)\n' $$test $$seconds $$status; \
	        grep -E 'ERROR|%Error|Assertion' $$log | head -n 5; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	$(MAKE) --no-print-directory directed_bench || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# Directed tests of resets, SPI and threshold writes in their own testbench,
# built once for each RTL_DIR, because its file list is rewritten when it changes
DIRECTED_DIR    ?= $(SIM_DIR)/directed
DIRECTED_BINARY := $(DIRECTED_DIR)/obj/Vdirected_tb
DIRECTED_TESTS  := frame_at_reset spi_after_reset threshold_write matcher_reset_fill
DIRECTED_TEST   ?= $(DIRECTED_TESTS)
DIRECTED_FLAGS  := $(subst --top-module kauri_tb,--top-module directed_tb,$(SIM_FLAGS))

$(DIRECTED_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@{ sed 's|^tb/|$(TB_DIR)/|' $(TB_DIR)/directed_tb.f; for f in $(RTL_FILES); do echo $$f; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DIRECTED_BINARY): $(DIRECTED_DIR)/files.f $(TB_DIR)/directed_tb.sv views/analog_monitor.v $(RTL_FILES)
	@rm -rf $(DIRECTED_DIR)/obj
	@echo "Building the directed testbench"
	@verilator $(DIRECTED_FLAGS) -Mdir $(DIRECTED_DIR)/obj -f $(DIRECTED_DIR)/files.f > $(DIRECTED_DIR)/build.log 2>&1 \
	    || { grep -E '%Error' $(DIRECTED_DIR)/build.log | head -20; echo "directed testbench build failed, see $(DIRECTED_DIR)/build.log"; exit 1; }

# Passes and fails as bench does
directed_bench: $(DIRECTED_BINARY)
	@passed=0; failed=0; \
	for test in $(DIRECTED_TEST); do \
	    log=$(DIRECTED_DIR)/$$test.log; \
	    start=$$(date +%s.%N); \
	    timeout $(SIM_TIMEOUT) $(DIRECTED_BINARY) +test=$$test +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        printf 'PASS %-15s %6.2f s\n' $$test $$seconds; passed=$$((passed + 1)); \
	    else \
	        printf 'FAIL %-15s %6.2f s (exit %d)\n' $$test $$seconds $$status; \
	        grep -E 'ERROR|%Error|Assertion' $$log | head -n 5; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each surviving mutant of the control draw that a directed test was written
# for must fail that test, with the error the test gives for it
DIRECTED_SELFTEST_DIR := $(SIM_DIR)/directed_selftest

# mutation, test, error text
define directed_rejects
folder=$(DIRECTED_SELFTEST_DIR)/$(1); rm -rf $$folder; \
tests/cases/control_mutant.sh rtl $$folder/rtl $(1) || exit 1; \
if $(MAKE) --no-print-directory directed_bench RTL_DIR=$$folder/rtl SIM_DIR=$$folder DIRECTED_TEST=$(2) \
        > $$folder/bench.log 2>&1; then \
    echo "directed test $(2) passed an RTL with $(1)"; exit 1; \
fi; \
grep -q '^FAIL $(2) ' $$folder/bench.log && grep -q 'ERROR.*$(3)' $$folder/directed/$(2).log || \
    { tail -n 5 $$folder/bench.log; echo "directed bench failed on $(1), but not in $(2) with $(3)"; exit 1; }; \
grep -m 1 'ERROR.*$(3)' $$folder/directed/$(2).log
endef

.PHONY: directed_selftest

directed_selftest:
	@$(call directed_rejects,fv_last_unreset,frame_at_reset,results from a frame under way at the release)
	@$(call directed_rejects,warp_clear_ignored,matcher_reset_fill,SRAM accesses while the matcher was idle)
	@$(call directed_rejects,threshold_copy_free,threshold_write,the frame under way takes the new value throughout)
	@echo "directed tests rejected all three mutants"

# The SRAM activity probes stand in for the rule by which mutants that only
# add SRAM reads while idle are set aside: a copy of the RTL with one such
# read must fail the bench's idle check on that macro
BENCH_SELFTEST_DIR  := $(SIM_DIR)/selftest
BENCH_SELFTEST_TEST ?= spi

# mutation, macro as the bench names it
define bench_rejects
folder=$(BENCH_SELFTEST_DIR)/$(1); rm -rf $$folder; \
tests/cases/idle_sram_read.sh rtl $$folder/rtl $(1) || exit 1; \
{ cat tb/kauri_tb.f; for f in $(notdir $(RTL_FILES)); do echo $$folder/rtl/$$f; done; } > $$folder/files.f; \
verilator $(SIM_FLAGS) -Mdir $$folder/obj -f $$folder/files.f > $$folder/build.log 2>&1 || \
    { grep -E '%Error' $$folder/build.log | head -5; echo "bench build failed for $(1)"; exit 1; }; \
timeout $(SIM_TIMEOUT) $$folder/obj/Vkauri_tb +test=$(BENCH_SELFTEST_TEST) +period_ns=$(SIM_PERIOD) \
    > $$folder/run.log 2>&1; \
if [ "$$(grep -v '^- ' $$folder/run.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$folder/run.log; then \
    echo "bench passed an RTL with $(1) read while idle"; exit 1; \
fi; \
grep -q 'SRAM accesses while idle' $$folder/run.log && grep -q '^  $(2): [1-9][0-9]* reads' $$folder/run.log || \
    { tail -n 5 $$folder/run.log; echo "bench failed, but not on idle reads of $(2)"; exit 1; }; \
grep -m 1 'SRAM accesses while idle' $$folder/run.log; grep -m 1 '^  $(2): ' $$folder/run.log
endef

.PHONY: bench_selftest

bench_selftest:
	@$(call bench_rejects,window_read,window buffer 0)
	@$(call bench_rejects,map_enable,map bank 1)
	@echo "bench rejected both idle reads"

# The chip tests, then the directed tests, in Poppy's four-state simulation
bench-poppy: $(SIM_DIR)/files.f $(DIRECTED_DIR)/files.f
	@passed=0; failed=0; \
	for entry in $(addprefix kauri_tb:,$(TEST)) $(addprefix directed_tb:,$(DIRECTED_TEST)); do \
	    top=$${entry%%:*}; test=$${entry#*:}; \
	    if [ $$top = kauri_tb ]; then files=$(SIM_DIR)/files.f; else files=$(DIRECTED_DIR)/files.f; fi; \
	    log=$(SIM_DIR)/poppy_$${top}_$$test.log; \
	    timeout $(SIM_TIMEOUT) poppy sim -f $$files --top $$top --seed $(SIM_SEED) \
	        +test=$$test +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS $$top $$test"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$top $$test (exit $$status)"; tail -n 3 $$log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Unit benches in Verilator: tb/NAME_tb.sv with the RTL files that UNIT_FILES_NAME lists
UNIT_BENCHES       := regfile
UNIT_FILES_regfile := regfile.v clock_gate.v
UNIT_DIR           := $(SIM_DIR)/units
UNIT_MODELS         = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
UNIT_FLAGS         := --binary --timing -j $(SIM_JOBS) +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
                      -Wno-SPECIFYIGN

.PHONY: unit_bench unit_bench_selftest

# bench name, RTL folder, build folder; passes on a clean exit with BENCH PASS last
define unit_run
{ rm -rf $(3)/$(1) && mkdir -p $(3)/$(1) && \
  verilator $(UNIT_FLAGS) --top-module $(1)_tb -Mdir $(3)/$(1)/obj $(UNIT_MODELS) \
      $(addprefix $(2)/,$(UNIT_FILES_$(1))) tb/$(1)_tb.sv > $(3)/$(1)/build.log 2>&1 && \
  timeout $(SIM_TIMEOUT) $(3)/$(1)/obj/V$(1)_tb > $(3)/$(1)/run.log 2>&1 && \
  ! grep -q 'BENCH FAIL' $(3)/$(1)/run.log && \
  [ "$$(grep -v '^- ' $(3)/$(1)/run.log | tail -n 1)" = "BENCH PASS" ]; }
endef

unit_bench:
	@passed=0; failed=0; \
	$(foreach name,$(UNIT_BENCHES), \
	if $(call unit_run,$(name),rtl,$(UNIT_DIR)); then \
	    echo "PASS $(name)"; passed=$$((passed + 1)); \
	else \
	    echo "FAIL $(name), see $(UNIT_DIR)/$(name)"; grep -E 'ERROR|%Error' $(UNIT_DIR)/$(name)/*.log | head -n 5; \
	    failed=$$((failed + 1)); \
	fi;) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each counter left to wrap must fail the register file bench at its saturation
unit_bench_selftest:
	@for counter in drop_count discard_count; do \
	    folder=$(UNIT_DIR)/selftest/$$counter; \
	    tests/cases/unsaturated_counter.sh rtl $$folder/rtl $$counter || exit 1; \
	    if $(call unit_run,regfile,$$folder/rtl,$$folder); then \
	        echo "register file bench passed an RTL whose $$counter wraps"; exit 1; \
	    fi; \
	    grep -q 'ERROR.* past saturation' $$folder/regfile/run.log || \
	        { echo "register file bench failed, but not at the saturation of $$counter"; exit 1; }; \
	    grep -m 1 'ERROR' $$folder/regfile/run.log; \
	done; \
	echo "register file bench rejected both counters left to wrap"

# Kit models of the cells, pads and SRAMs that the RTL and the netlists use, and the monitor
KIT_LIBS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODEL_FILES  := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT_LIBS)/sg13g2_io/verilog/sg13g2_io.v \
                $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                views/analog_monitor.v
GATE_THREADS := $(shell t=$(THREADS); echo $$(( t < 4 ? t : 4 )))

# Scan shift through every chain of NETLIST, as SCAN_CHAINS lists them
SCAN_CHAINS   ?= $(OUT)/scan_chains.txt
SCAN_SIM_DIR  ?= $(SIM_DIR)/scan_shift
SCAN_TIMEOUT  ?= 900

# Only the flow's own outputs are made first. A netlist or chain list from
# elsewhere must exist, and the check fails if it does not.
SCAN_INPUTS   = $(filter $(OUT)/%,$(NETLIST) $(SCAN_CHAINS))

# netlist, chain list, folder
define scan_check
mkdir -p $(3); \
printf '%s\n' +define+FUNCTIONAL $(MODEL_FILES) > $(3)/models.f; \
scripts/scan_shift_check.py --netlist $(1) --chains $(2) --bench tb/scan_shift_tb.sv --models $(3)/models.f \
    --out $(3) --timeout $(SCAN_TIMEOUT) \
    --simulate "poppy sim -f {files} --top scan_shift_tb --seed $(SIM_SEED) --threads $(GATE_THREADS)" \
    > $(3)/check.log 2>&1
endef

# The same, for a bad input that must fail in the given chain alone
define scan_check_rejects
if $(call scan_check,$(1),$(2),$(3)); then \
    echo "scan shift check passed a bad input, see $(3)/check.log"; exit 1; \
fi; \
if ! grep -q '^7 passed, 1 failed$$' $(3)/check.log || ! grep -q '^chain $(4): .*: FAIL$$' $(3)/check.log; then \
    tail -n 12 $(3)/check.log; echo "scan shift check failed otherwise than in chain $(4) alone"; exit 1; \
fi; \
grep -A 5 '^chain $(4): .*: FAIL$$' $(3)/check.log
endef

scan_sim: $(SCAN_INPUTS)
	@$(call scan_check,$(NETLIST),$(SCAN_CHAINS),$(SCAN_SIM_DIR)); \
	    status=$$?; cat $(SCAN_SIM_DIR)/check.log; exit $$status

# Two flops of chain 3 swapped in the chain list, chain 2 cut in the netlist, and a
# lockup latch of chain 5 listed as open in the wrong half of the cycle
scan_sim_selftest: $(SCAN_INPUTS)
	@mkdir -p $(SCAN_SIM_DIR)/selftest
	tests/cases/scan_swapped_pair.sh $(SCAN_CHAINS) $(SCAN_SIM_DIR)/selftest/swapped_chains.txt
	tests/cases/scan_cut_link.sh $(NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_DIR)/selftest/cut_link.v
	tests/cases/scan_latch_phase.sh $(SCAN_CHAINS) $(SCAN_SIM_DIR)/selftest/latch_phase_chains.txt
	@$(call scan_check_rejects,$(NETLIST),$(SCAN_SIM_DIR)/selftest/swapped_chains.txt,$(SCAN_SIM_DIR)/selftest/swapped,3)
	@$(call scan_check_rejects,$(SCAN_SIM_DIR)/selftest/cut_link.v,$(SCAN_CHAINS),$(SCAN_SIM_DIR)/selftest/cut,2)
	@$(call scan_check_rejects,$(NETLIST),$(SCAN_SIM_DIR)/selftest/latch_phase_chains.txt,$(SCAN_SIM_DIR)/selftest/latch_phase,5)

# Four-state reset check, on the RTL or on NETLIST when it is given
XCHECK_DIR     ?= $(SIM_DIR)/xcheck
XCHECK_TIMEOUT ?= 120

# NETLIST has a default in synth.mk, so only a NETLIST given on the command
# line or in the environment moves the check to a netlist
XCHECK_DESIGN  := $(if $(filter file,$(origin NETLIST)),$(RTL_FILES),$(NETLIST))

# design files and folder, passing on exit 0 with XCHECK PASS as the last line
define xcheck_run
mkdir -p $(2); \
printf '%s\n' +define+FUNCTIONAL $(MODEL_FILES) $(1) $(TB_DIR)/reset_xcheck_tb.sv > $(2)/files.f; \
timeout $(XCHECK_TIMEOUT) poppy sim -f $(2)/files.f --top reset_xcheck_tb --seed $(SIM_SEED) \
    --threads $(GATE_THREADS) > $(2)/xcheck.log 2>&1; \
status=$$?; \
grep -E '^(before reset|ID |ERROR)' $(2)/xcheck.log; \
[ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(2)/xcheck.log | grep -v '^\s*$$' | tail -n 1)" = "XCHECK PASS" ]
endef

xcheck: $(filter $(OUT)/%,$(XCHECK_DESIGN))
	@if $(call xcheck_run,$(XCHECK_DESIGN),$(XCHECK_DIR)); then \
	    echo "xcheck passed"; \
	else \
	    echo "xcheck failed, see $(XCHECK_DIR)/xcheck.log"; exit 1; \
	fi

# The RTL with the reset of the res_valid port register removed must fail
xcheck_selftest:
	tests/cases/unreset_result_valid.sh rtl $(XCHECK_DIR)/selftest/rtl
	@if $(call xcheck_run,$(addprefix $(XCHECK_DIR)/selftest/rtl/,$(notdir $(RTL_FILES))),$(XCHECK_DIR)/selftest); then \
	    echo "xcheck passed an RTL without the res_valid reset"; exit 1; \
	fi; \
	grep -q 'res_valid is x' $(XCHECK_DIR)/selftest/xcheck.log || { echo "xcheck failed, but not on res_valid"; exit 1; }
	@echo "xcheck rejected the RTL without the res_valid reset"
