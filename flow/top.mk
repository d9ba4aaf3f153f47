# Armyworm-ME top level: synthesis through ORFS, then our own floorplan, grid, placement and global route

TOP_BUILD := build/armyworm_me
TOP_THREADS ?= 8

# Partition abstract from the partition flow
TOP_PARTITION_LEF ?= build/search_partition/search_partition.lef
TOP_PARTITION_LIB ?= build/search_partition/search_partition_SS.lib
TOP_PARTITION_GDS ?= build/search_partition/final.gds

# The top's own RTL. The partition's units stay out, since synthesis takes the partition from its Liberty model.
TOP_PARTITION_UNITS := $(filter-out rtl/clock_gate.sv,\
	$(shell python3 scripts/flow_design.py files designs/search_partition.json))
TOP_RTL ?= $(filter-out $(TOP_PARTITION_UNITS),$(shell python3 scripts/flow_design.py files design.json))

TOP_SYNTH := $(TOP_BUILD)/results/asap7/armyworm_me/base

# DFFHQx4 has no scan twin, and the platform's own list is replaced here, so it is repeated in full.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/armyworm_me/config.mk) \
	WORK_HOME=$(abspath $(TOP_BUILD)) \
	TOP_RTL="$(abspath $(TOP_RTL))" \
	TOP_PARTITION_LEF=$(abspath $(TOP_PARTITION_LEF)) \
	TOP_PARTITION_LIB=$(abspath $(TOP_PARTITION_LIB)) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_OPENROAD = TOP_BUILD=$(TOP_BUILD) TOP_SYNTH=$(TOP_SYNTH) TOP_DONT_USE="$(TOP_DONT_USE)" \
	TOP_PARTITION_LEF=$(TOP_PARTITION_LEF) TOP_PARTITION_LIB=$(TOP_PARTITION_LIB) TOP_PARTITION_GDS=$(TOP_PARTITION_GDS) \
	openroad -no_init -threads $(TOP_THREADS) -exit

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-groute top-ir-early

# Each stage is redone when the content of its inputs or settings changes,
# as for the partition (scripts/flow_redo.py)
TOP_SETTINGS := --setting "$(TOP_DONT_USE)" --setting "$(TOP_THREADS)"
TOP_REDO = python3 scripts/flow_redo.py

top-synth:
	@mkdir -p $(TOP_BUILD)
	@$(TOP_REDO) check $(TOP_BUILD)/synth.stamp --output $(TOP_BUILD)/synth.v $(TOP_SETTINGS) \
	  $(TOP_RTL) constraints/armyworm_me.func.sdc flow/armyworm_me/config.mk $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) || { \
	  $(TOP_ORFS) clean_synth > /dev/null && \
	  $(TOP_ORFS) synth && \
	  cp $(TOP_SYNTH)/1_2_yosys.v $(TOP_BUILD)/synth.v && \
	  $(TOP_REDO) write $(TOP_BUILD)/synth.stamp $(TOP_SETTINGS) \
	    $(TOP_RTL) constraints/armyworm_me.func.sdc flow/armyworm_me/config.mk $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB); }

top-floorplan: top-synth
	@$(TOP_REDO) check $(TOP_BUILD)/floorplan.stamp --output $(TOP_BUILD)/floorplan.odb $(TOP_SETTINGS) \
	  $(TOP_BUILD)/synth.stamp flow/armyworm_me/floorplan.tcl flow/armyworm_me/load.tcl || { \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/floorplan.log flow/armyworm_me/floorplan.tcl && \
	  $(TOP_REDO) write $(TOP_BUILD)/floorplan.stamp $(TOP_SETTINGS) \
	    $(TOP_BUILD)/synth.stamp flow/armyworm_me/floorplan.tcl flow/armyworm_me/load.tcl; }

# The bump list is written beside the grid, so that signoff and the early IR run feed the same points.
top-pdn: top-floorplan
	@$(TOP_REDO) check $(TOP_BUILD)/pdn.stamp --output $(TOP_BUILD)/pdn.odb $(TOP_SETTINGS) \
	  $(TOP_BUILD)/floorplan.stamp flow/armyworm_me/pdn.tcl scripts/top_bumps.tcl || { \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/pdn.log flow/armyworm_me/pdn.tcl && \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/bumps.log scripts/top_bumps.tcl && \
	  $(TOP_REDO) write $(TOP_BUILD)/pdn.stamp $(TOP_SETTINGS) \
	    $(TOP_BUILD)/floorplan.stamp flow/armyworm_me/pdn.tcl scripts/top_bumps.tcl; }

# Scan flops and the top's own chains, stitched from a quick placement
top-scan: top-pdn
	@$(TOP_REDO) check $(TOP_BUILD)/scan.stamp --output $(TOP_BUILD)/scan.odb --output $(TOP_BUILD)/scan_chains.txt \
	  $(TOP_SETTINGS) $(TOP_BUILD)/pdn.stamp flow/armyworm_me/scan.tcl || { \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/scan.log flow/armyworm_me/scan.tcl && \
	  $(TOP_REDO) write $(TOP_BUILD)/scan.stamp $(TOP_SETTINGS) $(TOP_BUILD)/pdn.stamp flow/armyworm_me/scan.tcl; }

top-place: top-scan
	@$(TOP_REDO) check $(TOP_BUILD)/place.stamp --output $(TOP_BUILD)/placed.odb $(TOP_SETTINGS) \
	  $(TOP_BUILD)/scan.stamp flow/armyworm_me/place.tcl || { \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/place.log flow/armyworm_me/place.tcl && \
	  openroad -python -exit scripts/top_picture.py placement $(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.png && \
	  $(TOP_REDO) write $(TOP_BUILD)/place.stamp $(TOP_SETTINGS) \
	    $(TOP_BUILD)/scan.stamp flow/armyworm_me/place.tcl; }

top-groute: top-place
	@$(TOP_REDO) check $(TOP_BUILD)/groute.stamp --output $(TOP_BUILD)/groute.odb $(TOP_SETTINGS) \
	  $(TOP_BUILD)/place.stamp flow/armyworm_me/groute.tcl flow/armyworm_me/fastroute.tcl scripts/top_spine_tracks.py || { \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/groute.log flow/armyworm_me/groute.tcl && \
	  openroad -python -exit scripts/top_spine_tracks.py $(TOP_BUILD)/groute.odb $(TOP_BUILD)/spine_tracks.rpt && \
	  openroad -python -exit scripts/top_picture.py congestion $(TOP_BUILD)/groute.odb $(TOP_BUILD)/congestion.png && \
	  $(TOP_REDO) write $(TOP_BUILD)/groute.stamp $(TOP_SETTINGS) \
	    $(TOP_BUILD)/place.stamp flow/armyworm_me/groute.tcl flow/armyworm_me/fastroute.tcl scripts/top_spine_tracks.py; }

top-ir-early: top-place
	@$(TOP_REDO) check $(TOP_BUILD)/ir_early.stamp --output $(TOP_BUILD)/ir_early/spread/drop.rpt $(TOP_SETTINGS) \
	  $(TOP_BUILD)/place.stamp flow/armyworm_me/ir_early.tcl flow/armyworm_me/bumps.toml || { \
	  TOP_IR_VIEW=spread $(TOP_OPENROAD) -log $(TOP_BUILD)/ir_early.log flow/armyworm_me/ir_early.tcl && \
	  cat $(TOP_BUILD)/ir_early/spread/drop.rpt && \
	  for net in VDD VSS; do \
	    openroad -python -exit scripts/top_picture.py ir $(TOP_BUILD)/placed.odb $(TOP_BUILD)/ir_early/spread/$$net.png \
	      $(TOP_BUILD)/ir_early/spread/$$net.voltage.csv || exit 1; \
	  done && \
	  $(TOP_REDO) write $(TOP_BUILD)/ir_early.stamp $(TOP_SETTINGS) \
	    $(TOP_BUILD)/place.stamp flow/armyworm_me/ir_early.tcl flow/armyworm_me/bumps.toml; }

TOP_SDC := constraints/armyworm_me.func.sdc constraints/armyworm_me.scan.sdc

# Clock tree: the partitions' trunk by script, the register trees padded to match it
.PHONY: top-cts
top-cts: top-place
	@$(TOP_REDO) check $(TOP_BUILD)/cts.stamp --output $(TOP_BUILD)/cts.odb $(TOP_SETTINGS) \
	  $(TOP_BUILD)/place.stamp flow/armyworm_me/cts.tcl $(TOP_SDC) || { \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/cts.log flow/armyworm_me/cts.tcl && \
	  $(TOP_REDO) write $(TOP_BUILD)/cts.stamp $(TOP_SETTINGS) $(TOP_BUILD)/place.stamp flow/armyworm_me/cts.tcl $(TOP_SDC); }

# Routing from the clock tree: the global route with the trunk first, then the detailed route on its guides, each a
# stage of its own, so that the detailed route can be run again without the hour of global route. The detailed
# router's last iteration and threads are settings of its stage alone. TOP_DROUTE_PASSES is the router's
# -droute_end_iter, its last iteration counted from 0, so 7 gives at most eight passes: the first routes every net
# and the rest repair; the router stops early once no marker is left. Two passes on the global route of 2,036
# overflow took 1 hour 8 minutes on 10 threads and left 9,223 markers (runs/armyworm_me_route3.rst); the global
# route of runs/armyworm_me_route4.rst has none.
TOP_DROUTE_PASSES ?= 7
TOP_DROUTE_THREADS ?= 10
.PHONY: top-route-repair top-route-global top-route top-final
# First routing session: a global route and the repairs at its parasitics (route_repair.tcl)
TOP_ROUTE_REPAIR_INPUTS := $(TOP_BUILD)/cts.stamp flow/armyworm_me/route_repair.tcl flow/armyworm_me/repair.tcl \
	flow/armyworm_me/fastroute.tcl flow/armyworm_me/load.tcl flow/common/finish.tcl $(TOP_SDC)
top-route-repair: top-cts
	@$(TOP_REDO) check $(TOP_BUILD)/route_repair.stamp --output $(TOP_BUILD)/route_repair.odb $(TOP_SETTINGS) \
	  $(TOP_ROUTE_REPAIR_INPUTS) || { \
	  rm -f $(TOP_BUILD)/route_repair_congestion.rpt && \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/route_repair.log flow/armyworm_me/route_repair.tcl && \
	  $(TOP_REDO) write $(TOP_BUILD)/route_repair.stamp $(TOP_SETTINGS) $(TOP_ROUTE_REPAIR_INPUTS); }

# Second session: every net routed again from the repaired database, the guides kept for the detailed router
TOP_ROUTE_GLOBAL_INPUTS := $(TOP_BUILD)/route_repair.stamp flow/armyworm_me/route_global.tcl \
	flow/armyworm_me/fastroute.tcl flow/armyworm_me/load.tcl flow/armyworm_me/repair.tcl flow/common/finish.tcl $(TOP_SDC)
top-route-global: top-route-repair
	@$(TOP_REDO) check $(TOP_BUILD)/route_global.stamp --output $(TOP_BUILD)/route_global.odb $(TOP_SETTINGS) \
	  $(TOP_ROUTE_GLOBAL_INPUTS) || { \
	  rm -f $(TOP_BUILD)/route_congestion.rpt && \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/route_global.log flow/armyworm_me/route_global.tcl && \
	  $(TOP_REDO) write $(TOP_BUILD)/route_global.stamp $(TOP_SETTINGS) $(TOP_ROUTE_GLOBAL_INPUTS); }

TOP_DROUTE_SETTINGS := --setting "$(TOP_DONT_USE)" --setting "passes $(TOP_DROUTE_PASSES) threads $(TOP_DROUTE_THREADS)"
top-route: top-route-global
	@$(TOP_REDO) check $(TOP_BUILD)/route.stamp --output $(TOP_BUILD)/route.odb $(TOP_DROUTE_SETTINGS) \
	  $(TOP_BUILD)/route_global.stamp flow/armyworm_me/route.tcl flow/armyworm_me/fastroute.tcl flow/armyworm_me/load.tcl || { \
	  TOP_DROUTE_PASSES=$(TOP_DROUTE_PASSES) $(subst -threads $(TOP_THREADS),-threads $(TOP_DROUTE_THREADS),$(TOP_OPENROAD)) \
	    -log $(TOP_BUILD)/route.log flow/armyworm_me/route.tcl && \
	  $(TOP_REDO) write $(TOP_BUILD)/route.stamp $(TOP_DROUTE_SETTINGS) $(TOP_BUILD)/route_global.stamp \
	    flow/armyworm_me/route.tcl flow/armyworm_me/fastroute.tcl flow/armyworm_me/load.tcl; }

# The partition's views that the final stage and the top's own views take: those that sign-off reads. In a clean
# build they are the ones that the top was built with; after the partition is routed again, its abstract may differ
# from the one the top was placed with in its obstructions' extent and its timing, and the final stage takes the new.
TOP_VIEW_PARTITION_LEF ?= build/search_partition/search_partition.lef
TOP_VIEW_PARTITION_LIB ?= build/search_partition/search_partition_SS.lib
TOP_VIEW_PARTITION_LIBS := $(foreach corner,SS TT FF,$(TOP_VIEW_PARTITION_LIB:_SS.lib=_$(corner).lib))
TOP_OPENROAD_VIEWS = $(subst TOP_PARTITION_LEF=$(TOP_PARTITION_LEF) TOP_PARTITION_LIB=$(TOP_PARTITION_LIB),\
	TOP_PARTITION_LEF=$(TOP_VIEW_PARTITION_LEF) TOP_PARTITION_LIB=$(TOP_VIEW_PARTITION_LIB),$(TOP_OPENROAD))

# Fill and a DEF, the final database from it with the partition's LEF, then netlist, GDS and parasitics
TOP_FINAL := $(addprefix $(TOP_BUILD)/,final.gds final.v final.SS.spef final.FF.spef)
TOP_FINAL_INPUTS := $(TOP_BUILD)/eco_clean.stamp flow/armyworm_me/final.tcl flow/armyworm_me/final_db.tcl \
	flow/armyworm_me/final_out.tcl flow/common/finish.tcl $(TOP_PARTITION_GDS) $(TOP_VIEW_PARTITION_LEF) \
	$(TOP_VIEW_PARTITION_LIBS) $(TOP_SDC)
top-final: top-eco-clean
	@$(TOP_REDO) check $(TOP_BUILD)/final.stamp --output $(TOP_BUILD)/final.odb $(addprefix --output ,$(TOP_FINAL)) \
	  $(TOP_SETTINGS) $(TOP_FINAL_INPUTS) || { \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/final.log flow/armyworm_me/final.tcl && \
	  $(TOP_OPENROAD_VIEWS) -log $(TOP_BUILD)/final_db.log flow/armyworm_me/final_db.tcl && \
	  $(TOP_OPENROAD_VIEWS) -log $(TOP_BUILD)/final_out.log flow/armyworm_me/final_out.tcl && \
	  $(TOP_REDO) write $(TOP_BUILD)/final.stamp $(TOP_SETTINGS) $(TOP_FINAL_INPUTS); }

# The top's own views, one corner a session
.PHONY: top-abstract
top-abstract: top-final
	@outputs="--output $(TOP_BUILD)/armyworm_me.lef $(foreach corner,SS TT FF,--output $(TOP_BUILD)/armyworm_me_$(corner).lib)"; \
	$(TOP_REDO) check $(TOP_BUILD)/abstract.stamp $$outputs $(TOP_SETTINGS) $(TOP_BUILD)/final.stamp flow/armyworm_me/abstract.tcl $(TOP_SDC) || { \
	  for corner in SS TT FF; do \
	    FLOW_CORNERS=$$corner $(TOP_OPENROAD_VIEWS) -log $(TOP_BUILD)/abstract_$$corner.log flow/armyworm_me/abstract.tcl || exit 1; \
	  done && \
	  $(TOP_REDO) write $(TOP_BUILD)/abstract.stamp $(TOP_SETTINGS) $(TOP_BUILD)/final.stamp flow/armyworm_me/abstract.tcl $(TOP_SDC); }

# Hand-off views for chip integration, in build/handoff. Parasitics, power and the voltage maps come from the
# sign-off runs of both levels, which must have been made on the same layouts (make signoff).
HANDOFF := build/handoff
.PHONY: handoff
handoff: top-abstract partition-abstract
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/armyworm_me.gds
	cp $(TOP_BUILD)/armyworm_me.lef $(foreach corner,SS TT FF,$(TOP_BUILD)/armyworm_me_$(corner).lib) $(HANDOFF)/
	cp $(TOP_BUILD)/final.v $(HANDOFF)/armyworm_me.v
	cp build/search_partition/final.v $(HANDOFF)/search_partition.v
	cp build/search_partition/search_partition.lef $(foreach corner,SS TT FF,build/search_partition/search_partition_$(corner).lib) $(HANDOFF)/
	cp constraints/armyworm_me.func.sdc constraints/armyworm_me.shift.sdc constraints/armyworm_me.scan.sdc $(HANDOFF)/
	for level in armyworm_me search_partition; do \
	  for corner in SS TT FF; do \
	    cp build/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$${level}_$$corner.spef || exit 1; \
	  done; \
	done
	cp build/signoff/armyworm_me/power/instances.tsv $(HANDOFF)/armyworm_me.power.tsv
	cp build/signoff/armyworm_me/ir/VDD.voltage.csv build/signoff/armyworm_me/ir/VSS.voltage.csv $(HANDOFF)/
	@ls -l $(HANDOFF)

# ECO round on the routed database with extracted wires (flow/armyworm_me/eco.tcl), which the final stage takes
.PHONY: top-eco
# Three sessions: the routed database's extraction (eco_extract.tcl), the repairs and the global route of the nets
# that they touch (eco.tcl), then the detailed route of those nets alone from a DEF, every other net's wires kept
# (eco_route.py)
# The ECO route's last iteration is its own: with 7, the round of cc8b7e7 left 15 markers (2,341, 402, 259, 60, 44, 41,
# 41, 15 after its eight passes), each pass taking about a minute on the 1,048 touched nets
TOP_ECO_DROUTE_PASSES ?= 23
TOP_ECO_SETTINGS := --setting "$(TOP_DONT_USE)" --setting "passes $(TOP_ECO_DROUTE_PASSES) threads $(TOP_DROUTE_THREADS)"
TOP_ECO_INPUTS := $(TOP_BUILD)/route.stamp flow/armyworm_me/eco_extract.tcl flow/armyworm_me/eco.tcl \
	flow/armyworm_me/clock_eco.tcl flow/armyworm_me/repair.tcl flow/armyworm_me/fastroute.tcl flow/armyworm_me/eco_route.py \
	scripts/kept_wires.py flow/armyworm_me/load.tcl flow/common/finish.tcl $(TOP_SDC)
top-eco: top-route
	@$(TOP_REDO) check $(TOP_BUILD)/eco.stamp --output $(TOP_BUILD)/eco.odb $(TOP_ECO_SETTINGS) $(TOP_ECO_INPUTS) || { \
	  rm -f $(TOP_BUILD)/eco.odb && \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/eco_extract.log flow/armyworm_me/eco_extract.tcl && \
	  TOP_DROUTE_PASSES=$(TOP_DROUTE_PASSES) $(subst -threads $(TOP_THREADS),-threads $(TOP_DROUTE_THREADS),$(TOP_OPENROAD)) \
	    -log $(TOP_BUILD)/eco.log flow/armyworm_me/eco.tcl && \
	  TOP_DROUTE_PASSES=$(TOP_ECO_DROUTE_PASSES) TOP_DROUTE_THREADS=$(TOP_DROUTE_THREADS) $(subst -no_init,-python -no_init,$(subst -threads $(TOP_THREADS),-threads $(TOP_DROUTE_THREADS),$(TOP_OPENROAD))) \
	    -log $(TOP_BUILD)/eco_route.log flow/armyworm_me/eco_route.py && \
	  $(TOP_REDO) write $(TOP_BUILD)/eco.stamp $(TOP_ECO_SETTINGS) $(TOP_ECO_INPUTS); }

# Clean-up after the ECO route: the signal nets that its markers name, every net with a routed wire over four times
# its pins' half perimeter and 100 um long, and every other signal net with a wire on M1 to M5 near either lose their
# wires and are routed again, globally and then in detail, with every other net kept (eco_clean_nets.py, eco_clean.tcl,
# then eco_route.py on the files in build/armyworm_me/eco_clean). With nothing to route again, the ECO round's database
# is taken as it is. The final stage takes eco_clean/eco.odb.
.PHONY: top-eco-clean
TOP_ECO_CLEAN := $(TOP_BUILD)/eco_clean
TOP_ECO_CLEAN_INPUTS := $(TOP_BUILD)/eco.stamp flow/armyworm_me/eco_clean_nets.py flow/armyworm_me/eco_clean.tcl \
	flow/armyworm_me/eco_route.py scripts/kept_wires.py flow/armyworm_me/fastroute.tcl flow/armyworm_me/load.tcl
top-eco-clean: top-eco
	@$(TOP_REDO) check $(TOP_BUILD)/eco_clean.stamp --output $(TOP_ECO_CLEAN)/eco.odb $(TOP_ECO_SETTINGS) \
	  $(TOP_ECO_CLEAN_INPUTS) || { \
	  rm -rf $(TOP_ECO_CLEAN) && mkdir -p $(TOP_ECO_CLEAN) && \
	  openroad -python -exit flow/armyworm_me/eco_clean_nets.py $(TOP_BUILD)/eco.odb $(TOP_ECO_CLEAN)/nets.txt \
	    $(TOP_BUILD)/eco_drc.rpt 2>&1 | tee $(TOP_ECO_CLEAN)/nets.log && \
	  if [ -s $(TOP_ECO_CLEAN)/nets.txt ]; then \
	    $(TOP_OPENROAD) -log $(TOP_ECO_CLEAN)/eco_clean.log flow/armyworm_me/eco_clean.tcl && \
	    TOP_DROUTE_PASSES=$(TOP_ECO_DROUTE_PASSES) TOP_DROUTE_THREADS=$(TOP_DROUTE_THREADS) \
	      $(subst TOP_BUILD=$(TOP_BUILD) ,TOP_BUILD=$(TOP_ECO_CLEAN) ,$(subst -no_init,-python -no_init,$(subst -threads $(TOP_THREADS),-threads $(TOP_DROUTE_THREADS),$(TOP_OPENROAD)))) \
	      -log $(TOP_ECO_CLEAN)/eco_route.log flow/armyworm_me/eco_route.py; \
	  else \
	    cp $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco_drc.rpt $(TOP_ECO_CLEAN)/; \
	  fi && \
	  $(TOP_REDO) write $(TOP_BUILD)/eco_clean.stamp $(TOP_ECO_SETTINGS) $(TOP_ECO_CLEAN_INPUTS); }
