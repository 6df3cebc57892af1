# ------------------------------------------------------------------
# bench.mk
# ECO testbench on the frozen RTL, which must fail it
# ------------------------------------------------------------------

# The patched testbench checks release 1.5's tie rule, so on release
# 1.4's RTL some runs must end on a wrong result. A copy holds the frozen
# rtl/, the patched tb/ and the score vectors, and the testbench's own
# runner builds and runs it with Verilator, as the sign-off bench does.
# The target passes only when the bench builds, every run ends with the
# bench's own verdict, and at least one run fails on a result.
ECO_FROZEN_RTL ?= rtl
ECO_FROZEN_DIR ?= build/eco/bench-frozen

.PHONY: eco-bench-frozen eco-bench-frozen-bad-case

eco-bench-frozen: $(ECO_SOURCE)/patched.sha256
	@echo "ECO testbench on $(ECO_FROZEN_RTL)"
	@rm -rf $(ECO_FROZEN_DIR)
	@mkdir -p $(ECO_FROZEN_DIR)/src/tests/cases
	@cp -r $(ECO_FROZEN_RTL) $(ECO_FROZEN_DIR)/src/rtl
	@cp -r $(ECO_SOURCE)/tb $(ECO_FROZEN_DIR)/src/tb
	@cp tests/cases/score_vectors.txt $(ECO_FROZEN_DIR)/src/tests/cases/
	@TB_BUILD=$(CURDIR)/$(ECO_FROZEN_DIR)/build JOBS=$(THREADS) \
	    $(ECO_FROZEN_DIR)/src/tb/run.sh > $(ECO_FROZEN_DIR)/runs.txt 2>&1 || true
	@{ \
	    cat $(ECO_FROZEN_DIR)/runs.txt; \
	    grep -q '^total run time .*, [0-9]* of 12 failed$$' $(ECO_FROZEN_DIR)/runs.txt \
	        || { echo "eco-bench-frozen: the bench did not build or run all 12 tests"; exit 1; }; \
	    failed=$$(awk '$$2 == "FAIL" { print $$1 }' $(ECO_FROZEN_DIR)/runs.txt); \
	    if [ -z "$$failed" ]; then \
	        echo "eco-bench-frozen: every run passes on $(ECO_FROZEN_RTL)"; exit 1; \
	    fi; \
	    echo "eco-bench-frozen: runs that fail on $(ECO_FROZEN_RTL), with their first failed check:"; \
	    for name in $$failed; do \
	        line=$$(grep -m 1 '^BENCH FAIL' $(ECO_FROZEN_DIR)/build/logs/$$name.log || true); \
	        case "$$line" in \
	            "BENCH FAIL result mismatch: "*|"BENCH FAIL engine_ports: block "*" result "*) \
	                echo "  $$name: $${line#BENCH FAIL }";; \
	            *) echo "eco-bench-frozen: run $$name ended otherwise: $${line:-no BENCH FAIL line}"; exit 1;; \
	        esac; \
	    done; \
	    echo "eco-bench-frozen: the bench fails on $(ECO_FROZEN_RTL), as it must"; \
	} 2>&1 | tee $(ECO_FROZEN_DIR)/eco-bench-frozen.log

# The target must fail on the patched RTL, where every run passes.
eco-bench-frozen-bad-case:
	! $(MAKE) --no-print-directory eco-bench-frozen ECO_FROZEN_RTL=$(ECO_SOURCE)/rtl \
	    ECO_FROZEN_DIR=build/eco/bench-frozen-bad-case > build/eco/bench-frozen-bad-case.log 2>&1
	grep -q "every run passes on $(ECO_SOURCE)/rtl" build/eco/bench-frozen-bad-case.log
	@echo "eco-bench-frozen fails on the patched RTL, as it must"
