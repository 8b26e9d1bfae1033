# Own checks of the RTL

RTL_DIR ?= rtl
CHECKS_DIR ?= build/checks

.PHONY: check-xprop check-slip-proof

# Four-state simulation of cpr_top after both resets
check-xprop:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_xprop.py --rtl-dir $(RTL_DIR) --work $(CHECKS_DIR)/xprop

# Slip counter proof by k-induction
check-slip-proof:
	@mkdir -p $(CHECKS_DIR)
	@echo "check-slip-proof: proving the slip counter of $(RTL_DIR)/top/cpr_register_core.sv"
	@RTL_DIR=$(RTL_DIR) sby -f -d $(CHECKS_DIR)/slip_counter formal/slip_counter.sby; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ -f $(CHECKS_DIR)/slip_counter/PASS ]; then \
		echo "check-slip-proof: every property proved by k-induction"; \
		echo "SLIP PROOF PASS"; \
	else \
		echo "check-slip-proof: sby exited with $$status, see $(CHECKS_DIR)/slip_counter/logfile.txt"; \
		echo "SLIP PROOF FAIL"; \
		exit 1; \
	fi
