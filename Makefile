# Armyworm-ME build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow

THREADS := 8
REDO := python3 scripts/flow_redo.py
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: all
all: partition-abstract

# Search partition
PARTITION := build/search_partition
PARTITION_CONFIG := flow/search_partition/config.mk
PARTITION_RTL := $(shell python3 scripts/flow_design.py files designs/search_partition.json)
PARTITION_SDC := constraints/search_partition.func.sdc
PARTITION_SCAN_SDC := constraints/search_partition.scan.sdc
PARTITION_ORFS := $(PARTITION)/orfs/results/asap7/search_partition/base

# Kit settings shared by synthesis and the own stages. DFFHQx4 has no scan
# twin, and the platform's list is replaced on the command line.
export FLOW_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(PARTITION_CONFIG))
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SETTINGS := --setting "$(FLOW_VT)" --setting "$(FLOW_DONT_USE)" --setting "$(THREADS)"

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(PARTITION_CONFIG) WORK_HOME=$(CURDIR)/$(PARTITION)/orfs \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
SLOW_LIBS := $(foreach vt,$(FLOW_VT),$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

SYNTH_INPUTS := designs/search_partition.json $(PARTITION_RTL) $(PARTITION_CONFIG) $(PARTITION_SDC)

.PHONY: partition-synth
partition-synth:
	@mkdir -p $(PARTITION)
	@$(REDO) check $(PARTITION)/synth.stamp --output $(PARTITION)/synth.v $(SETTINGS) $(SYNTH_INPUTS) || { \
	  $(ORFS) clean_synth >/dev/null && \
	  $(ORFS) synth 2>&1 | tee $(PARTITION)/synth.log >/dev/null && \
	  cp $(PARTITION_ORFS)/1_2_yosys.v $(PARTITION)/synth.v && \
	  python3 scripts/flow_cells.py $(PARTITION)/synth.v search_partition $(SLOW_LIBS) | tee $(PARTITION)/synth_cells.txt && \
	  $(REDO) write $(PARTITION)/synth.stamp $(SETTINGS) $(SYNTH_INPUTS); }

# One own stage: $(call stage,NAME,INPUTS[,OTHER OUTPUTS]). The script is
# flow/search_partition/NAME.tcl, the database build/search_partition/NAME.odb.
define stage
	@$(REDO) check $(PARTITION)/$(1).stamp --output $(PARTITION)/$(1).odb $(addprefix --output ,$(3)) $(SETTINGS) $(2) || { \
	  $(OPENROAD) flow/search_partition/$(1).tcl 2>&1 | tee $(PARTITION)/$(1).log && \
	  $(REDO) write $(PARTITION)/$(1).stamp $(SETTINGS) $(2); }
endef

COMMON := flow/common/libraries.tcl flow/common/cells.tcl

.PHONY: partition-floorplan partition-pdn partition-scan partition-place
partition-floorplan: partition-synth
	$(call stage,floorplan,$(PARTITION)/synth.stamp flow/search_partition/floorplan.tcl flow/search_partition/outline.tcl $(COMMON) $(PARTITION_SDC))

partition-pdn: partition-floorplan
	$(call stage,pdn,$(PARTITION)/floorplan.stamp flow/search_partition/pdn.tcl $(COMMON))

partition-scan: partition-pdn
	$(call stage,scan,$(PARTITION)/pdn.stamp flow/search_partition/scan.tcl $(COMMON) $(PARTITION_SDC))

partition-place: partition-scan
	$(call stage,place,$(PARTITION)/scan.stamp flow/search_partition/place.tcl $(COMMON) $(PARTITION_SDC) $(PARTITION_SCAN_SDC))

# Clock tree, routing and the final database, built on request. The abstract
# takes the latest database that exists, but doesn't wait for it.
.PHONY: partition-cts partition-route partition-final
partition-cts: partition-place
	$(call stage,cts,$(PARTITION)/place.stamp flow/search_partition/cts.tcl $(COMMON) $(PARTITION_SDC) $(PARTITION_SCAN_SDC))

# Two sessions: the global route and its repairs, then every net routed
# again from the repaired database (flow/search_partition/route_repair.tcl)
ROUTE_INPUTS := $(PARTITION)/cts.stamp flow/search_partition/route_repair.tcl flow/search_partition/route.tcl \
	flow/search_partition/repair.tcl flow/common/finish.tcl flow/search_partition/outline.tcl $(COMMON) $(PARTITION_SDC) $(PARTITION_SCAN_SDC)
partition-route: partition-cts
	@$(REDO) check $(PARTITION)/route.stamp --output $(PARTITION)/route.odb $(SETTINGS) $(ROUTE_INPUTS) || { \
	  $(OPENROAD) flow/search_partition/route_repair.tcl 2>&1 | tee $(PARTITION)/route_repair.log && \
	  $(OPENROAD) flow/search_partition/route.tcl 2>&1 | tee $(PARTITION)/route.log && \
	  $(REDO) write $(PARTITION)/route.stamp $(SETTINGS) $(ROUTE_INPUTS); }

# One ECO round on the routed database, with extracted wires
.PHONY: partition-eco
partition-eco: partition-route
	@$(REDO) check $(PARTITION)/eco.stamp --output $(PARTITION)/eco.odb $(SETTINGS) $(ECO_INPUTS) || { \
	  $(OPENROAD) flow/search_partition/eco.tcl 2>&1 | tee $(PARTITION)/eco.log && \
	  $(OPENROAD) flow/search_partition/eco_apply.tcl 2>&1 | tee $(PARTITION)/eco_apply.log && \
	  $(REDO) write $(PARTITION)/eco.stamp $(SETTINGS) $(ECO_INPUTS); }
ECO_INPUTS := $(PARTITION)/route.stamp flow/search_partition/eco.tcl flow/search_partition/eco_apply.tcl \
	flow/search_partition/repair.tcl flow/common/finish.tcl $(COMMON) $(PARTITION_SDC) $(PARTITION_SCAN_SDC)

# Filled database, GDS, netlist and parasitics
PARTITION_FINAL := $(addprefix $(PARTITION)/,final.gds final.v final.SS.spef final.FF.spef)
partition-final: partition-eco
	$(call stage,final,$(PARTITION)/eco.stamp flow/search_partition/final.tcl flow/common/finish.tcl $(COMMON) $(PARTITION_SDC) $(PARTITION_SCAN_SDC),$(PARTITION_FINAL))

# Abstract for the top, from the latest partition database: LEF, SDC and one
# Liberty model per corner, each corner in a session of its own.
PARTITION_STAGES := place cts route eco final
.PHONY: partition-abstract
partition-abstract: partition-place
	@inputs="$(wildcard $(foreach name,$(PARTITION_STAGES),$(PARTITION)/$(name).stamp)) flow/search_partition/abstract.tcl flow/search_partition/outline.tcl $(COMMON) $(PARTITION_SDC) $(PARTITION_SCAN_SDC)"; \
	outputs="--output $(PARTITION)/search_partition.lef --output $(PARTITION)/search_partition.sdc $(foreach corner,SS TT FF,--output $(PARTITION)/search_partition_$(corner).lib)"; \
	$(REDO) check $(PARTITION)/abstract.stamp $$outputs $(SETTINGS) $$inputs || { \
	  for corner in SS TT FF; do \
	    FLOW_CORNERS=$$corner $(OPENROAD) flow/search_partition/abstract.tcl 2>&1 | tee $(PARTITION)/abstract_$$corner.log || exit 1; \
	  done && \
	  $(REDO) write $(PARTITION)/abstract.stamp $(SETTINGS) $$inputs; }

# Outline proposal from the latest synthesis, for review before it is frozen
.PHONY: partition-outline
partition-outline: partition-synth
	python3 scripts/flow_outline.py $(PARTITION)/synth_cells.txt

# Layout picture of the placed partition
.PHONY: partition-picture
partition-picture: partition-place
	openroad -python -exit scripts/flow_picture.py $(PARTITION)/place.odb runs/search_partition_place.png

# The top takes the partition's abstract, with the slow model for its synthesis
TOP_PARTITION_LEF := $(PARTITION)/search_partition.lef
TOP_PARTITION_LIB := $(PARTITION)/search_partition_SS.lib
$(PARTITION)/search_partition.lef $(foreach corner,SS TT FF,$(PARTITION)/search_partition_$(corner).lib): | partition-abstract
include flow/top.mk

# Checks of every landing
.PHONY: ci
ci:
	bash scripts/ci.sh

# Every level as far as its flow goes, the sign-off command at each level, and
# the project's own checks. It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# The project's own checks
.PHONY: check-floorplan check-reset-x check-scan-shift check-scan-shift-partition
check-floorplan: partition-place
	DATABASE=$(PARTITION)/place.odb openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(PARTITION)/check_floorplan.log | grep -E "^(pass|FAIL|FLOORPLAN)"
	grep -q "^FLOORPLAN CHECK PASS" $(PARTITION)/check_floorplan.log

check-reset-x:
	bash scripts/check_reset_x.sh

# Scan shift at both levels, the top's in flow/checks.mk
check-scan-shift: check-scan-shift-partition check-scan-shift-top

check-scan-shift-partition: partition-place
	bash scripts/check_scan_shift.sh search_partition $(PARTITION)/place.odb $(PARTITION)/scan_chains.txt

include flow/checks.mk

.PHONY: clean
clean:
	rm -rf $(PARTITION)
