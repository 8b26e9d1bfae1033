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

# Cut one link of the tile's chain 1, swap a link between its chains, clock
# one flop of chain 1 from rst_n, and clock one flop of the top's APB chain
# from clk. Each copy must fail the check, with the broken chain seen not to
# flush.
check-scan-shift-bad:
	@for case in cut:cpr_tile:1 swap:cpr_tile:1 clock:cpr_tile:1 apb:cpr_top:18; do \
		mode=$${case%%:*}; level=$$(echo $$case | cut -d: -f2); chain=$${case##*:}; \
		work=$(CHECKS_DIR)/scan_shift_bad/$$mode; \
		if [ $$level = cpr_tile ]; then source=$(SCAN_TILE_NETLIST); else source=$(SCAN_TOP_NETLIST); fi; \
		python3 tests/cases/scan_bad_netlist.py $$mode $$source $$work/$$level.v || exit 1; \
		{ python3 scripts/check_scan_shift.py --level $$level --netlist $$work/$$level.v \
			--tile-netlist $(SCAN_TILE_NETLIST) --work $$work --threads $(SCAN_THREADS); \
			echo $$? > $$work/status; } | tee $$work/check.log; \
		status=$$(cat $$work/status); \
		if [ "$$status" = 1 ] && grep -q '^SCAN SHIFT FAIL$$' $$work/check.log \
			&& grep -q "^scan_in\[$$chain\] .*does not flush *FAIL$$" $$work/check.log; then \
			echo "check-scan-shift-bad: the $$mode copy of $$level fails the check, as it must"; \
		else \
			echo "check-scan-shift-bad: the $$mode copy of $$level did not fail the check (exit $$status)"; \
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

# Tile testbench, built with Verilator outside sign-off
TILE_BENCH_DIR ?= $(CHECKS_DIR)/tile_bench
TILE_BENCH_RUNS = stream windows resets
TILE_BENCH = $(TILE_BENCH_DIR)/obj/cpr_tile_tb

.PHONY: check-tile-bench check-tile-bench-bad

$(TILE_BENCH): tests/tb/cpr_tile_tb.sv $(wildcard $(RTL_DIR)/tile/*) $(RTL_DIR)/lib/cpr_clock_gate.sv
	@mkdir -p $(TILE_BENCH_DIR)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --Mdir $(TILE_BENCH_DIR)/obj \
		-I$(RTL_DIR)/tile --top-module cpr_tile_tb -o cpr_tile_tb formal/ICGx1_ASAP7_75t_L.sv \
		$(RTL_DIR)/lib/cpr_clock_gate.sv $(wildcard $(RTL_DIR)/tile/*.sv) tests/tb/cpr_tile_tb.sv \
		> $(TILE_BENCH_DIR)/build.log 2>&1 || { tail -20 $(TILE_BENCH_DIR)/build.log; exit 1; }

# Every run must end with BENCH PASS
check-tile-bench: $(TILE_BENCH)
	@failed=0; for run in $(TILE_BENCH_RUNS); do \
		$(TILE_BENCH) +test=$$run +period_ns=0.941 > $(TILE_BENCH_DIR)/$$run.log 2>&1; \
		if [ "$$(grep -v '^- ' $(TILE_BENCH_DIR)/$$run.log | tail -1)" = "BENCH PASS" ]; then \
			echo "check-tile-bench: $$run passes"; \
		else \
			grep -E '^cycle [0-9]+: [a-z]+_data|^BENCH' $(TILE_BENCH_DIR)/$$run.log | head -8; \
			echo "check-tile-bench: $$run fails, see $(TILE_BENCH_DIR)/$$run.log"; failed=1; \
		fi; \
	done; \
	test $$failed -eq 0

# Each bad vector file must fail, on the word that it changed
check-tile-bench-bad: $(TILE_BENCH)
	@for case in out:stream:out_data empty_seed:windows:seedraw_data; do \
		name=$${case%%:*}; rest=$${case#*:}; run=$${rest%%:*}; port=$${rest#*:}; \
		python3 tests/cases/tile_bad_vectors.py $$name $(TILE_BENCH_DIR)/bad_$$name.hex > $(TILE_BENCH_DIR)/bad_$$name.txt || exit 1; \
		cat $(TILE_BENCH_DIR)/bad_$$name.txt; \
		word=$$(sed -n 's/.* of word \([0-9]*\) .*/\1/p' $(TILE_BENCH_DIR)/bad_$$name.txt); \
		$(TILE_BENCH) +test=$$run +vectors=$(TILE_BENCH_DIR)/bad_$$name.hex +period_ns=0.941 \
			> $(TILE_BENCH_DIR)/bad_$$name.log 2>&1; \
		if grep -q "^cycle [0-9]*: $$port of word $$word is" $(TILE_BENCH_DIR)/bad_$$name.log \
			&& grep -q '^BENCH FAIL' $(TILE_BENCH_DIR)/bad_$$name.log; then \
			echo "check-tile-bench-bad: the $$name case fails on word $$word, as it must"; \
		else \
			echo "check-tile-bench-bad: the $$name case did not fail on word $$word"; exit 1; \
		fi; \
	done

# Gate-level runs of the top testbench on the routed top with its eight routed tiles
GATE_TOP_DIR ?= build/cpr_top
GATE_TILE_DIR ?= build/cpr_tile
GATE_TOP_NETLIST ?= $(GATE_TOP_DIR)/results/asap7/cpr_top/base/6_final.v
GATE_TILE_NETLIST ?= $(GATE_TILE_DIR)/results/asap7/cpr_tile/base/6_final.v
GATE_DIR ?= $(CHECKS_DIR)/gate
GATE_THREADS ?= 3
GATE_TIMEOUT ?= 1800
GATE_BENCH = $(GATE_DIR)/obj/cpr_top_gate
FLOW_HOME ?= /opt/orfs/flow
GATE_LIBERTY = $(foreach kind,SIMPLE AO OA INVBUF SEQ,$(foreach vt,RVT LVT SLVT, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_*.lib*)))

# Each run is TEST.START, START being seedN for a random start state or ones
GATE_STARTS ?= seed1 seed2 seed3 ones
GATE_WORKLOAD_RUNS ?= workload.seed1 workload.ones
GATE_RESET_TESTS ?= core_reset apb_reset reset_length reset_release reset_settings reset_slip pass_through
GATE_RESET_RUNS ?= $(foreach test,$(GATE_RESET_TESTS),$(foreach start,$(GATE_STARTS),$(test).$(start)))
GATE_BAD_DIR ?= $(CHECKS_DIR)/gate_bad

GATE_NETLISTS = $(GATE_DIR)/netlists.txt

.PHONY: check-gate-workload check-gate-resets check-gate-bad gate-netlists-changed

# Record which netlists the build folder holds, so that other paths with
# older files than the last build still force a new build
$(GATE_NETLISTS): gate-netlists-changed
	@mkdir -p $(GATE_DIR)
	@echo "$(abspath $(GATE_TOP_NETLIST)) $(abspath $(GATE_TILE_NETLIST))" | cmp -s - $@ \
		|| echo "$(abspath $(GATE_TOP_NETLIST)) $(abspath $(GATE_TILE_NETLIST))" > $@

# Build the testbench on both netlists, the tile compiled once for its eight instances
# ICGx1 has a state table and no function in Liberty, so it takes the latch model
# of the proofs, in both flavours that the netlists use. The SRAMs take the behavioural model of sign-off's [[macro]].
$(GATE_BENCH): $(GATE_TOP_NETLIST) $(GATE_TILE_NETLIST) $(GATE_NETLISTS) tests/tb/cpr_top_tb.sv \
		rtl/sim/fakeram7_64x256.sv formal/ICGx1_ASAP7_75t_L.sv formal/ICGx1_ASAP7_75t_SL.sv
	@mkdir -p $(GATE_DIR)
	@echo "gate: cell models from $(words $(GATE_LIBERTY)) typical Liberty files"
	@test $(words $(GATE_LIBERTY)) -eq 15 || { echo "gate: the kit's Liberty files are missing"; exit 1; }
	yosys -q -l $(GATE_DIR)/cells.log -p "read_liberty -ignore_miss_func $(GATE_LIBERTY); write_verilog -noattr $(GATE_DIR)/cells.v"
	printf '`verilator_config\nno_inline -module "cpr_tile"\n' > $(GATE_DIR)/gate.vlt
	@echo "gate: compiling $(GATE_TOP_NETLIST) and $(GATE_TILE_NETLIST) with verilator, $(GATE_THREADS) threads"
	@start=$$(date +%s); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		--x-initial unique --x-assign unique -j $(GATE_THREADS) --build-jobs $(GATE_THREADS) \
		-MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 \
		--Mdir $(GATE_DIR)/obj --top-module cpr_top_tb -o cpr_top_gate $(GATE_DIR)/gate.vlt $(GATE_DIR)/cells.v \
		formal/ICGx1_ASAP7_75t_L.sv formal/ICGx1_ASAP7_75t_SL.sv rtl/sim/fakeram7_64x256.sv $(GATE_TILE_NETLIST) $(GATE_TOP_NETLIST) \
		tests/tb/cpr_top_tb.sv > $(GATE_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(GATE_DIR)/build.log; exit 1; }; \
	echo "gate: compiled in $$(( $$(date +%s) - start )) s, log in $(GATE_DIR)/build.log"

# Run each TEST.START of $(2) and judge it by the testbench's last line, and by the log check $(3)
gate_runs = failed=0; for run in $(2); do \
		test=$$(echo $$run | cut -d. -f1); start=$$(echo $$run | cut -d. -f2); log=$(GATE_DIR)/$$run.log; \
		if [ $$start = ones ]; then init=+verilator+rand+reset+1; \
		else init="+verilator+rand+reset+2 +verilator+seed+$$(echo $$start | tr -d a-z)"; fi; \
		echo "$(1): $$test from $$start"; begin=$$(date +%s); \
		timeout $(GATE_TIMEOUT) $(GATE_BENCH) +test=$$test +period_ns=0.941 $$init > $$log 2>&1; \
		seconds=$$(( $$(date +%s) - begin )); \
		if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] $(3); then \
			echo "$(1): $$test from $$start passes in $$seconds s"; \
		else \
			grep -m 6 -E 'ERROR|^FIGURE|^BENCH' $$log; \
			echo "$(1): $$test from $$start FAILS after $$seconds s, see $$log"; failed=1; \
		fi; \
	done; test $$failed -eq 0

# Sustained workload with resampler gaps, bit-exact at 32 symbols per enabled cycle and a latency of 45 on every word
check-gate-workload: $(GATE_BENCH)
	@$(call gate_runs,check-gate-workload,$(GATE_WORKLOAD_RUNS),&& grep -q '^FIGURE symbols_per_enabled_cycle 32.00$$' $$log \
		&& grep -q '^FIGURE latency_cycles 45$$' $$log); \
	status=$$?; for run in $(GATE_WORKLOAD_RUNS); do grep -h -E 'words checked, [0-9]+ idle|^FIGURE' $(GATE_DIR)/$$run.log; done; \
	exit $$status

# Reset runs from random and all-ones start states
check-gate-resets: $(GATE_BENCH)
	@$(call gate_runs,check-gate-resets,$(GATE_RESET_RUNS))

# Put an inverter in place of the buffer that drives the tile's out_data[0],
# in a copy of its netlist. The workload and a reset run must both fail on it
# with a data error.
check-gate-bad:
	python3 tests/cases/gate_bad_netlist.py $(GATE_TILE_NETLIST) $(GATE_BAD_DIR)/cpr_tile.v
	@for target in check-gate-workload check-gate-resets; do \
		if $(MAKE) --no-print-directory $$target GATE_DIR=$(GATE_BAD_DIR) GATE_TILE_NETLIST=$(GATE_BAD_DIR)/cpr_tile.v \
			GATE_WORKLOAD_RUNS=workload.seed1 GATE_RESET_RUNS=reset_release.seed1; then \
			echo "check-gate-bad: $$target passed on the changed netlist"; exit 1; \
		fi; \
	done; \
	for run in workload.seed1 reset_release.seed1; do \
		if grep -q -E '^\[.*\] ERROR segment [0-9]+ word [0-9]+:' $(GATE_BAD_DIR)/$$run.log; then \
			echo "check-gate-bad: $$run fails on the data, as it must"; \
		else \
			echo "check-gate-bad: $$run did not fail on the data"; exit 1; \
		fi; \
	done; \
	echo "GATE BAD PASS"

# Top testbench on the RTL, built with Verilator outside sign-off, for the reset tests' bad inputs
TOP_BENCH_DIR ?= $(CHECKS_DIR)/top_bench
TOP_BENCH = $(TOP_BENCH_DIR)/obj/cpr_top_tb
TOP_RTL = $(wildcard $(RTL_DIR)/lib/*.sv) $(wildcard $(RTL_DIR)/tile/*.sv) $(wildcard $(RTL_DIR)/top/*.sv)

.PHONY: check-reset-bench-bad

$(TOP_BENCH): tests/tb/cpr_top_tb.sv $(TOP_RTL) $(wildcard $(RTL_DIR)/tile/*.svh) rtl/sim/fakeram7_64x256.sv
	@mkdir -p $(TOP_BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 3 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique --Mdir $(TOP_BENCH_DIR)/obj -I$(RTL_DIR)/tile --top-module cpr_top_tb \
		-o cpr_top_tb formal/ICGx1_ASAP7_75t_L.sv rtl/sim/fakeram7_64x256.sv $(TOP_RTL) tests/tb/cpr_top_tb.sv \
		> $(TOP_BENCH_DIR)/build.log 2>&1 || { tail -20 $(TOP_BENCH_DIR)/build.log; exit 1; }

# A changed expected word of every first-word candidate, and core resets
# shorter than the minimum, must each fail their run
check-reset-bench-bad: $(TOP_BENCH)
	python3 tests/cases/release_bad_vectors.py $(TOP_BENCH_DIR)/bad_release.hex
	@for case in "reset_release:+vectors=$(TOP_BENCH_DIR)/bad_release.hex:ERROR segment [0-9]+ word 2:" \
		"reset_release:+core_reset_cycles=20:ERROR first word accepted" \
		"reset_settings:+core_reset_cycles=30:ERROR core ready shows" \
		"reset_slip:+core_reset_cycles=10:ERROR STATUS .* core ready not set"; do \
		run=$$(echo "$$case" | cut -d: -f1); change=$$(echo "$$case" | cut -d: -f2); expected=$$(echo "$$case" | cut -d: -f3-); \
		log=$(TOP_BENCH_DIR)/bad_$$run.$$(echo $$change | tr -c 'a-z0-9_\n' '_' | cut -c1-24).log; \
		$(TOP_BENCH) +test=$$run $$change +period_ns=0.941 > $$log 2>&1; \
		if grep -q -E "$$expected" $$log && grep -q '^BENCH FAIL' $$log; then \
			echo "check-reset-bench-bad: $$run with $$change fails, as it must: $$(grep -m 1 -E "$$expected" $$log)"; \
		else \
			echo "check-reset-bench-bad: $$run with $$change did not fail as expected, see $$log"; exit 1; \
		fi; \
	done; \
	echo "RESET BENCH BAD PASS"

# Clock uncertainty of the constraints and the flow's Tcl: every object gets
# both a setup and a hold value (scripts/check_sdc.py)
.PHONY: check-sdc check-sdc-bad

check-sdc:
	python3 scripts/check_sdc.py

# Each bad case must fail, and for its own reason
check-sdc-bad:
	@mkdir -p $(CHECKS_DIR)
	@for case in "sdc_hold_alone:on .macro_clock_pins has -hold alone" "sdc_unread:option -hold_only not known"; do \
		name=$${case%%:*}; reason=$${case#*:}; \
		if python3 scripts/check_sdc.py tests/cases/$$name.sdc > $(CHECKS_DIR)/$$name.log 2>&1; then \
			cat $(CHECKS_DIR)/$$name.log; echo "check-sdc-bad: the $$name case passed"; exit 1; \
		fi; \
		grep -E "$$reason" $(CHECKS_DIR)/$$name.log || { cat $(CHECKS_DIR)/$$name.log; echo "check-sdc-bad: the $$name case failed for another reason"; exit 1; }; \
		echo "check-sdc-bad: the $$name case failed as it must"; \
	done
