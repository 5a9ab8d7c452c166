# Testbench runs in Verilator, and the same bench in Poppy's four-state simulation

SIM_DIR      := $(BUILD)/sim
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

.PHONY: bench bench-build bench-poppy

$(SIM_DIR)/files.f: tb/kauri_tb.f $(RTL_FILES)
	@mkdir -p $(SIM_DIR)
	@cat tb/kauri_tb.f > $@
	@for f in $(RTL_FILES); do echo $$f; done >> $@

$(SIM_BINARY): $(SIM_DIR)/files.f tb/kauri_tb.sv views/analog_monitor.v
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
	[ $$failed -eq 0 ]

bench-poppy: $(SIM_DIR)/files.f
	@passed=0; failed=0; \
	for test in $(TEST); do \
	    log=$(SIM_DIR)/poppy_$$test.log; \
	    timeout $(SIM_TIMEOUT) poppy sim -f $(SIM_DIR)/files.f --top kauri_tb --seed $(SIM_SEED) \
	        +test=$$test +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	        echo "PASS $$test"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$test (exit $$status)"; tail -n 3 $$log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
