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

# Scan shift through every chain of the final netlists
SCAN_TILE_NETLIST ?= build/cpr_tile/results/asap7/cpr_tile/base/6_final.v
SCAN_TOP_NETLIST ?= build/cpr_top/results/asap7/cpr_top/base/6_final.v
SCAN_THREADS ?= 3

.PHONY: check-scan-shift check-scan-shift-bad

check-scan-shift:
	python3 scripts/check_scan_shift.py --level cpr_tile --netlist $(SCAN_TILE_NETLIST) \
		--work $(CHECKS_DIR)/scan_shift/cpr_tile --threads $(SCAN_THREADS)
	python3 scripts/check_scan_shift.py --level cpr_top --netlist $(SCAN_TOP_NETLIST) \
		--tile-netlist $(SCAN_TILE_NETLIST) --work $(CHECKS_DIR)/scan_shift/cpr_top --threads $(SCAN_THREADS)

# Cut one link of the tile's chain 1, then swap a link between its chains.
# Each copy must fail the check, with chain 1 seen not to flush.
check-scan-shift-bad:
	@for mode in cut swap; do \
		work=$(CHECKS_DIR)/scan_shift_bad/$$mode; \
		python3 tests/cases/scan_bad_netlist.py $$mode $(SCAN_TILE_NETLIST) $$work/cpr_tile.v || exit 1; \
		{ python3 scripts/check_scan_shift.py --level cpr_tile --netlist $$work/cpr_tile.v \
			--work $$work --threads $(SCAN_THREADS); echo $$? > $$work/status; } | tee $$work/check.log; \
		status=$$(cat $$work/status); \
		if [ "$$status" = 1 ] && grep -q '^SCAN SHIFT FAIL$$' $$work/check.log \
			&& grep -q '^scan_in\[1\] .*does not flush *FAIL$$' $$work/check.log; then \
			echo "check-scan-shift-bad: the $$mode copy fails the check, as it must"; \
		else \
			echo "check-scan-shift-bad: the $$mode copy did not fail the check (exit $$status)"; \
			exit 1; \
		fi; \
	done; \
	echo "SCAN SHIFT BAD PASS"
