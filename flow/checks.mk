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

# Hierarchy checks on the final netlists of both levels
HIERARCHY_DIR ?= build/h_sta
HIERARCHY_CASES := $(HIERARCHY_DIR)/cases

.PHONY: check-flat-timing check-skew check-vt-mix check-flat-timing-bad check-skew-bad check-vt-mix-bad

# Flat timing of the enable, broadcast, loop and boundary paths at SS and FF
check-flat-timing:
	python3 scripts/flat_timing.py --out $(HIERARCHY_DIR)/flat

# Core clock arrival spread over the top, the SRAMs and every tile
check-skew:
	python3 scripts/clock_skew.py --out $(HIERARCHY_DIR)/skew

# SLVT share at each level and over the whole block
check-vt-mix:
	python3 scripts/vt_mix.py

$(HIERARCHY_CASES)/clean/cpr_top.v: tests/cases/hierarchy/generate.py rtl/top/cpr_top.sv rtl/tile/cpr_tile.sv
	python3 tests/cases/hierarchy/generate.py $(HIERARCHY_CASES)

# Each bad case must fail, and for its own reason
expect_failure = @echo "$(1): expecting a failure on the $(2) case"; \
	if $(3) > $(HIERARCHY_CASES)/$(2).log 2>&1; then \
		cat $(HIERARCHY_CASES)/$(2).log; echo "$(1): the $(2) case passed"; exit 1; \
	fi; \
	grep -E '$(4)' $(HIERARCHY_CASES)/$(2).log || { cat $(HIERARCHY_CASES)/$(2).log; echo "$(1): the $(2) case failed for another reason"; exit 1; }; \
	echo "$(1): the $(2) case failed as it must"

case_inputs = --tile-netlist $(HIERARCHY_CASES)/$(1)/cpr_tile.v --top-netlist $(HIERARCHY_CASES)/$(1)/cpr_top.v --tile-spef none --top-spef none

check-flat-timing-bad: $(HIERARCHY_CASES)/clean/cpr_top.v
	$(call expect_failure,check-flat-timing-bad,enable_late,python3 scripts/flat_timing.py $(call case_inputs,enable_late) --out $(HIERARCHY_CASES)/enable_late,FAIL .*enable setup: worst slack -)
	$(call expect_failure,check-flat-timing-bad,no_loop,python3 scripts/flat_timing.py $(call case_inputs,no_loop) --out $(HIERARCHY_CASES)/no_loop,FAIL .*loop setup: matches no path)
	$(call expect_failure,check-flat-timing-bad,unlinked,python3 scripts/flat_timing.py $(call case_inputs,unlinked) --out $(HIERARCHY_CASES)/unlinked,FAIL .*unlinked module cpr_spare_cell)

check-skew-bad: $(HIERARCHY_CASES)/clean/cpr_top.v
	$(call expect_failure,check-skew-bad,clock_late,python3 scripts/clock_skew.py $(call case_inputs,clock_late) --out $(HIERARCHY_CASES)/clock_late,FAIL .*clock arrivals spread over .* above 100 ps)

check-vt-mix-bad: $(HIERARCHY_CASES)/clean/cpr_top.v
	$(call expect_failure,check-vt-mix-bad,slvt_heavy,python3 scripts/vt_mix.py --tile $(HIERARCHY_CASES)/slvt_heavy/cpr_tile.v --top $(HIERARCHY_CASES)/slvt_heavy/cpr_top.v,FAIL cpr_tile: SLVT is .* above 32%)
