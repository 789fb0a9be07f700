# OWN CHECKS
# They read the stage outputs and write only under build/checks.
CHECK_THREADS ?= 4
export CHECK_THREADS
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_STA = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_LOGS = build/checks/logs

SCAN_SHIFT_BENCH = scripts/scan_shift.sh tests/scan_shift/chains.py tests/scan_shift/scan_shift_tb.sv tests/scan_shift/icg_cell.v

.PHONY: scan-shift-kvc_shard scan-shift-kvc_engine check-levels-kvc_shard check-levels-kvc_engine xcheck flat-timing

# SCAN SHIFT
scan-shift-kvc_shard: build/kvc_shard/6_final.v build/kvc_shard/reports/scan_chains.txt $(SCAN_SHIFT_BENCH) $(KIT)
	scripts/scan_shift.sh kvc_shard

scan-shift-kvc_engine: build/kvc_engine/6_final.v build/kvc_engine/reports/scan_chains.txt \
    build/kvc_shard/6_final.v build/kvc_shard/reports/scan_chains.txt $(SCAN_SHIFT_BENCH) $(KIT)
	scripts/scan_shift.sh kvc_engine

# LEVELS
check-levels-kvc_shard check-levels-kvc_engine: check-levels-%: build/%/6_final.odb scripts/check_levels.tcl
	mkdir -p $(CHECK_LOGS)
	BLOCK=$* $(CHECK_OPENROAD) -log $(CHECK_LOGS)/check_levels_$*.log scripts/check_levels.tcl

check-levels-kvc_engine: build/kvc_shard/6_final.odb

# FOUR-STATE RESET
xcheck: $(RTL) tests/xcheck_tb.sv scripts/xcheck.sh $(KIT)
	scripts/xcheck.sh

# FLAT TIMING
# Both modes run, each in its own session, before the target fails.
flat-timing: build/kvc_engine/6_final.v build/kvc_engine/6_final.spef build/kvc_shard/6_final.v build/kvc_shard/6_final.spef \
    constraints/kvc_engine_func.sdc constraints/kvc_engine_shift.sdc scripts/flat_timing.tcl
	mkdir -p $(CHECK_LOGS)
	status=0; \
	for mode in func shift; do \
	  log=$(CHECK_LOGS)/flat_timing_$$mode.log; \
	  BLOCK=kvc_engine MODE=$$mode $(CHECK_STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(ok|FAIL|flat_timing|paths|Error)' $$log || tail -5 $$log; \
	done; \
	for corner in SS TT FF; do \
	  log=$(CHECK_LOGS)/flat_clocks_$$corner.log; \
	  BLOCK=kvc_engine MODE=func CLOCKS=1 CORNERS=$$corner $(CHECK_STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(ok|FAIL|flat_timing|clocks|Error)' $$log || tail -5 $$log; \
	done; \
	exit $$status
