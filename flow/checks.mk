# The project's own checks of the built levels: SLVT share, top channels, flat timing, core clock skew, the
# IR drop in each partition instance and the top's scan shift.
# They read what the flow has built and start no stage, so a database, netlist or SPEF that is missing fails them.

CHECKS := build/checks
CHECK_THREADS ?= 4

# Latest database of each level
CHECK_PARTITION_DB = $(firstword $(wildcard $(addprefix build/search_partition/,final.odb route.odb cts.odb place.odb scan.odb floorplan.odb)))
CHECK_TOP_DB = $(firstword $(wildcard $(addprefix build/armyworm_me/,final.odb route.odb cts.odb groute.odb placed.odb scan.odb floorplan.odb)))

# Routed netlists and parasitics for flat timing. FLAT_ESTIMATE=1 gives a trial without the missing parasitics,
# which never passes.
FLAT_TOP_NETLIST ?= build/armyworm_me/final.v
FLAT_PARTITION_NETLIST ?= build/search_partition/final.v
FLAT_ESTIMATE ?= 0
FLAT_STA = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	FLAT_ESTIMATE=$(FLAT_ESTIMATE) sta -no_init -exit -threads $(CHECK_THREADS)

.PHONY: check-slvt check-channels check-flat-timing check-skew

# SLVT share of each level: check-slvt-search_partition and check-slvt-armyworm_me
check-slvt: check-slvt-search_partition check-slvt-armyworm_me

.PHONY: check-slvt-search_partition check-slvt-armyworm_me
check-slvt-search_partition: CHECK_DB = $(CHECK_PARTITION_DB)
check-slvt-armyworm_me: CHECK_DB = $(CHECK_TOP_DB)
check-slvt-search_partition check-slvt-armyworm_me: check-slvt-%:
	@mkdir -p $(CHECKS)
	@test -n "$(CHECK_DB)" || { echo "SLVT CHECK FAIL: $* has no database"; exit 1; }
	DATABASE=$(CHECK_DB) openroad -exit -no_init scripts/check_slvt.tcl > $(CHECKS)/slvt_$*.log 2>&1 || true
	@grep -A 10 "^level " $(CHECKS)/slvt_$*.log || tail -20 $(CHECKS)/slvt_$*.log
	@grep -q "^SLVT CHECK PASS" $(CHECKS)/slvt_$*.log

check-channels:
	@mkdir -p $(CHECKS)
	@test -n "$(CHECK_TOP_DB)" || { echo "CHANNEL CHECK FAIL: the top has no database"; exit 1; }
	DATABASE=$(CHECK_TOP_DB) openroad -exit -no_init scripts/check_channels.tcl > $(CHECKS)/channels.log 2>&1 || true
	@grep -A 100 "^die " $(CHECKS)/channels.log || tail -20 $(CHECKS)/channels.log
	@grep -q "^CHANNEL CHECK PASS" $(CHECKS)/channels.log

# Flat timing, one session for each corner and mode: check-flat-timing-SS-func and so on
FLAT_RUNS := SS-func SS-shift FF-func FF-shift
check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_RUNS))

.PHONY: $(addprefix check-flat-timing-,$(FLAT_RUNS))
$(addprefix check-flat-timing-,$(FLAT_RUNS)): check-flat-timing-%:
	@mkdir -p $(CHECKS)/flat_timing
	FLAT_CORNER=$(word 1,$(subst -, ,$*)) FLAT_MODE=$(word 2,$(subst -, ,$*)) FLAT_CHECK=timing \
	  FLAT_REPORTS=$(CHECKS)/flat_timing \
	  $(FLAT_STA) scripts/check_flat_timing.tcl > $(CHECKS)/flat_timing/$*.log 2>&1 || true
	@grep -E "^(ESTIMATE|pass|FAIL|note|FLAT TIMING)" $(CHECKS)/flat_timing/$*.log || tail -20 $(CHECKS)/flat_timing/$*.log
	@grep -q "^FLAT TIMING CHECK PASS" $(CHECKS)/flat_timing/$*.log

# Core clock skew through the hierarchy, at the slow corner in functional mode
check-skew:
	@mkdir -p $(CHECKS)/skew
	FLAT_CORNER=SS FLAT_MODE=func FLAT_CHECK=skew FLAT_REPORTS=$(CHECKS)/skew \
	  $(FLAT_STA) scripts/check_flat_timing.tcl > $(CHECKS)/skew/skew.log 2>&1 || true
	@grep -A 9 "^clk arrivals" $(CHECKS)/skew/skew.log || true
	@grep -E "^(ESTIMATE|pass|FAIL|CLOCK SKEW)" $(CHECKS)/skew/skew.log || tail -20 $(CHECKS)/skew/skew.log
	@grep -q "^CLOCK SKEW CHECK PASS" $(CHECKS)/skew/skew.log

# IR drop in each partition instance: the top's drop at its supply pins plus the partition's own, from the two
# levels' sign-off runs
INSTANCE_IR_TOP_RUN ?= build/signoff/armyworm_me
INSTANCE_IR_PARTITION_RUN ?= build/signoff/search_partition

.PHONY: check-instance-ir
check-instance-ir:
	@mkdir -p $(CHECKS)
	@test -n "$(CHECK_TOP_DB)" || { echo "INSTANCE IR CHECK FAIL: the top has no database"; exit 1; }
	openroad -python -exit scripts/check_instance_ir.py $(CHECK_TOP_DB) $(INSTANCE_IR_TOP_RUN) \
	  $(INSTANCE_IR_PARTITION_RUN) > $(CHECKS)/instance_ir.log 2>&1 || true
	@grep -E "^(top|partition|supply|note|pass|FAIL|INSTANCE IR)" $(CHECKS)/instance_ir.log || tail -20 $(CHECKS)/instance_ir.log
	@grep -q "^INSTANCE IR CHECK PASS" $(CHECKS)/instance_ir.log

# Scan shift through the top's 35 chains, with the partition's netlist in each of its eight instances. make signoff
# names both final databases.
SCAN_TOP_DB ?= $(CHECK_TOP_DB)
SCAN_PARTITION_DB ?= $(CHECK_PARTITION_DB)

.PHONY: check-scan-shift-top
check-scan-shift-top:
	@test -n "$(SCAN_TOP_DB)" || { echo "SCAN SHIFT FAIL: the top has no database"; exit 1; }
	@test -n "$(SCAN_PARTITION_DB)" || { echo "SCAN SHIFT FAIL: the partition has no database"; exit 1; }
	bash scripts/check_scan_shift.sh armyworm_me $(SCAN_TOP_DB) build/armyworm_me/scan_chains.txt \
	  $(SCAN_PARTITION_DB) build/search_partition/scan_chains.txt
