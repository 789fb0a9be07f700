FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

OPENROAD = openroad -no_init -no_splash -threads 8 -exit
KIT_LIBS = $(filter-out %250407.lib.gz,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_[STF][STF]_nldm_*.lib*))
KIT = build/kit/lib/.unpacked
RTL = $(wildcard rtl/*.sv)
SHARD_VIEWS = build/kvc_shard/views/kvc_shard.lef $(foreach corner,SS TT FF,build/kvc_shard/views/kvc_shard_$(corner).lib)
KIT_GDS = $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach ram,fakeram_256x128 fakeram7_2048x39,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef)

# The shard's runs use six threads, so that they repeat exactly.
SHARD_THREADS ?= 6
build/kvc_shard/%: export FLOW_THREADS = $(SHARD_THREADS)

.PHONY: shard shard-views engine ci-flow check-floorplan early model clock-report-kvc_shard clock-report-kvc_engine signoff signoff-kvc_shard signoff-kvc_engine faults bumps
.SECONDARY:

shard: build/kvc_shard/6_final.gds
shard-views: $(SHARD_VIEWS)
engine: build/kvc_engine/6_final.gds

# KIT
# The flow reads unpacked copies of the kit's Liberty, since ABC reads no gzip.
$(KIT): $(KIT_LIBS)
	mkdir -p $(@D)
	for lib in $(KIT_LIBS); do zcat -f $$lib > $(@D)/$$(basename $$lib .gz); done
	touch $@

# SYNTHESIS
build/%/1_synth.v: flow/synth.tcl flow/lib/kit.tcl flow/%/setup.tcl $(RTL) $(KIT)
	mkdir -p build/$*/logs
	BLOCK=$* yosys -c flow/synth.tcl > build/$*/logs/1_synth.log 2>&1 || { tail -30 build/$*/logs/1_synth.log; exit 1; }
	cat build/$*/reports/synth_cells.txt

# FLOORPLAN
build/%/2_floorplan.odb: build/%/1_synth.v flow/%/floorplan.tcl flow/lib/stage.tcl flow/lib/scan.tcl constraints/%_func.sdc
	BLOCK=$* $(OPENROAD) -log build/$*/logs/2_floorplan.log flow/$*/floorplan.tcl

build/kvc_engine/2_floorplan.odb: $(SHARD_VIEWS)

# PLACEMENT
build/%/3_1_global.odb: build/%/2_floorplan.odb flow/global_place.tcl
	BLOCK=$* $(OPENROAD) -log build/$*/logs/3_1_global.log flow/global_place.tcl

build/%/3_place.odb: build/%/3_1_global.odb flow/detail_place.tcl
	BLOCK=$* $(OPENROAD) -log build/$*/logs/3_place.log flow/detail_place.tcl

# CLOCK TREE
build/%/4_cts.odb: build/%/3_place.odb flow/%/clock.tcl flow/lib/clock.tcl flow/lib/scan_chains.tcl
	BLOCK=$* $(OPENROAD) -log build/$*/logs/4_cts.log flow/$*/clock.tcl

# ROUTING
build/%/5_1_grt.odb: build/%/4_cts.odb flow/global_route.tcl flow/route_apart.tcl
	BLOCK=$* $(OPENROAD) -log build/$*/logs/5_1_grt.log flow/global_route.tcl

# The router's result follows its thread count, so the engine's detailed routes
# keep the 14 threads of route-engine-10. Nothing else fits beside their 40 GB.
ROUTE_THREADS_kvc_engine = 14

build/%/5_route.odb: build/%/5_1_grt.odb flow/detail_route.tcl
	BLOCK=$* $(ROUTE_THREADS_$*:%=FLOW_THREADS=%) $(OPENROAD) -log build/$*/logs/5_2_route.log flow/detail_route.tcl

# POST-ROUTE REPAIR
# A level's routed database is repaired with extracted parasitics and routed
# again where it changed. The final stage starts from the repaired database
# where the level's setup sets route_eco, and the dependency below is read from
# that setting.
.PHONY: eco-route-kvc_shard eco-route-kvc_engine
eco-route-kvc_shard eco-route-kvc_engine: eco-route-%: build/%/5_3_eco.odb
$(foreach level,kvc_shard kvc_engine,$(if $(shell grep -E '^set route_eco 1' flow/$(level)/setup.tcl),$(eval build/$(level)/6_final.odb: build/$(level)/5_3_eco.odb)))

build/%/5_3_eco_grt.odb: build/%/5_route.odb flow/route_eco.tcl flow/lib/route_eco.tcl flow/lib/eco.tcl
	BLOCK=$* $(OPENROAD) -log build/$*/logs/5_3_eco_grt.log flow/route_eco.tcl

build/%/5_3_eco.odb: build/%/5_3_eco_grt.odb flow/detail_route.tcl
	BLOCK=$* ROUTE_FROM=5_3_eco_grt ROUTE_TO=5_3_eco $(ROUTE_THREADS_$*:%=FLOW_THREADS=%) $(OPENROAD) -log build/$*/logs/5_3_eco.log flow/detail_route.tcl

# FINISH
# The final stage writes the database, DEF, netlist and SPEF. The GDS merges
# the DEF with the kit's cell layouts. The bucket macros have no layout and
# stay empty cells. The GDS rule also serves the ECO's build folders
# (NAME_eco), whose GDS keeps the design's own name.
build/%/6_final.odb: build/%/5_route.odb flow/finish.tcl
	BLOCK=$* $(OPENROAD) -log build/$*/logs/6_final.log flow/finish.tcl

build/%/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(KIT_LEFS),<lef-files>$(lef)</lef-files>)#' $< > $@

build/%/6_final.gds: build/%/6_final.odb build/%/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(patsubst %_eco,%,$*) -rd in_def=build/$*/6_final.def \
	  -rd in_files="$(KIT_GDS) $(BLOCK_GDS_$*)" -rd layer_map= -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=build/$*/klayout.lyt -rm $(FLOW_HOME)/util/def2stream.py > build/$*/logs/6_gds.log 2>&1 \
	  || { tail -20 build/$*/logs/6_gds.log; rm -f $@; exit 1; }

# The engine's GDS takes the shards' layout from the routed shard. The name
# follows the level, since a target-specific variable would also reach the
# shard's own GDS rule when the engine's GDS asks for it.
BLOCK_GDS_kvc_engine = build/kvc_shard/6_final.gds
build/kvc_engine/6_final.gds: build/kvc_shard/6_final.gds

# LAYOUT PICTURES
# The routed DEF of a level drawn with its signal routing, for the README and
# the run records (scripts/layout_picture.py).
PICTURE_LEFS = $(subst $(eval) ,$(comma),$(KIT_LEFS))
comma = ,
PICTURE_LEFS_kvc_engine = ,build/kvc_shard/views/kvc_shard.lef
build/%/layout.png: build/%/6_final.odb scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd input=build/$*/6_final.def \
	  -rd lefs=$(PICTURE_LEFS)$(PICTURE_LEFS_$*) -rd out=$@ > build/$*/logs/layout_picture.log 2>&1

build/kvc_engine/layout.png: $(SHARD_VIEWS)

# SHARD VIEWS
# Written from the routed database only, one corner a session.
build/kvc_shard/views/kvc_shard_%.lib: build/kvc_shard/6_final.odb flow/abstract.tcl constraints/kvc_shard_func.sdc
	mkdir -p $(@D)
	BLOCK=kvc_shard CORNER=$* $(OPENROAD) -log build/kvc_shard/logs/views_$*.log flow/abstract.tcl

build/kvc_shard/views/kvc_shard.lef: build/kvc_shard/views/kvc_shard_SS.lib

# Clock latency and skew by group at each level and corner; flat-timing gives
# them across both levels.
clock-report-kvc_shard clock-report-kvc_engine: clock-report-%: build/%/6_final.odb scripts/clock_report.tcl
	for corner in SS TT FF; do \
	  BLOCK=$* CORNER=$$corner STAGE=6_final $(OPENROAD) -log build/$*/logs/clock_$$corner.log scripts/clock_report.tcl || exit 1; \
	done

# BUMPS
# The engine's feed points for the IR-drop check are generated from the grid
# that the floorplan lays, and committed with the sign-off configuration.
bumps: build/kvc_engine/2_floorplan.odb scripts/power_sources.tcl
	BLOCK=kvc_engine STAGE=2_floorplan OUTPUT=signoff/kvc_engine_bumps.toml $(OPENROAD) -log build/kvc_engine/logs/bumps.log scripts/power_sources.tcl

# SIGN-OFF
# Each level whole, the shard first, since the top's level check reads the
# shard's run.
SIGNOFF_THREADS ?= 8
# Only SIGNOFF PASS passes: an open run exits 0 but fails here.
signoff-kvc_shard signoff-kvc_engine signoff-kvc_shard_eco signoff-kvc_engine_eco: signoff-%: build/%/6_final.gds
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) --out build/signoff/$* | tee build/$*/logs/signoff.log
	grep -q '^SIGNOFF PASS' build/$*/logs/signoff.log

signoff-kvc_shard: $(SHARD_VIEWS)
signoff-kvc_engine: signoff-kvc_shard

# Every level from its sources to GDS, sign-off at each, and the project's own
# checks. Each target runs even where another one fails (make -k), and any
# failure fails the whole. With -j the checks run beside the sign-off runs, and
# the top's sign-off still follows the shard's.
SIGNOFF_TARGETS = signoff-kvc_shard signoff-kvc_engine signoff-kvc_shard_eco signoff-kvc_engine_eco count-banned check-frozen-macros \
  check-floorplan clock-report-kvc_shard clock-report-kvc_engine \
  scan-shift-kvc_shard scan-shift-kvc_engine check-levels-kvc_shard check-levels-kvc_engine \
  xcheck flat-timing faults

# The own checks report a miss that signoff/pending lists as open; STRICT=1
# makes it fail here, since such a level is not signed off.
# KEEP names files that make takes as up to date (make -o, which make does not
# pass to the inner make), for a level whose inputs changed in date but not in
# what they give.
KEEP ?=
signoff:
	STRICT=1 $(MAKE) -k $(addprefix -o ,$(KEEP)) $(SIGNOFF_TARGETS) || { echo "make signoff: at least one of $(SIGNOFF_TARGETS) failed"; exit 1; }

faults: build/kvc_shard/6_final.odb
	tests/faults/run.sh

# CHECKS
check-floorplan-%: build/%/3_place.odb
	BLOCK=$* $(OPENROAD) -log build/$*/logs/check_floorplan.log scripts/check_floorplan.tcl

early-%: build/%/3_place.odb
	signoff run signoff/$*.toml --early build/$*/3_place.odb

check-floorplan: check-floorplan-kvc_shard check-floorplan-kvc_engine
early: early-kvc_shard early-kvc_engine

# CI runs the shard through placement and holds both levels' constraints to their limits.
ci-flow: check-floorplan-kvc_shard early-kvc_shard build/kvc_engine/1_synth.v
	signoff run signoff/kvc_engine.toml --early build/kvc_engine/1_synth.v

model:
	$(MAKE) -C model/murphi

# KIT UPDATE
# The late kit update's banned cells, extraction rules and layer RC, written
# from the installed kit. KIT_UPDATE_DIR moves them, for trials.
PDK_ROOT ?= /opt/pdk
KIT_UPDATE_DIR ?= build/kit_update
KIT_NETLISTS = $(foreach flavour,R L SL,$(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_$(flavour).cdl)
KIT_UPDATE_RULES = $(foreach corner,SS TT FF,$(KIT_UPDATE_DIR)/rcx_$(corner).rules)

.PHONY: kit-update check-kit-update
kit-update: $(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_RULES)

$(KIT_UPDATE_DIR)/banned_cells.txt: scripts/kit_cells.py $(KIT_NETLISTS) $(KIT_LIBS)
	KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) PDK_ROOT=$(PDK_ROOT) python3 scripts/kit_cells.py

$(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_RULES) &: scripts/kit_wires.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(FLOW_HOME)/platforms/asap7/setRC.tcl
	KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) tclsh scripts/kit_wires.tcl

check-kit-update: kit-update scripts/check_kit_wires.tcl
	KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) tclsh scripts/check_kit_wires.tcl

# LATE KIT UPDATE ECO
# Each level's frozen database takes the kit update in a build folder of its
# own (build/NAME_eco), the shard first. The engine's ECO reads the shard ECO's
# views and GDS. Every stage runs under the kit update's wire models, the
# shard's with its own thread count.
ECO_LEVELS = kvc_shard kvc_engine
KIT_UPDATE_FILES = $(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_RULES)
ECO_SCRIPTS = flow/route_eco.tcl flow/lib/route_eco.tcl flow/lib/eco.tcl flow/lib/clock.tcl flow/lib/stage.tcl
SHARD_ECO_VIEWS = build/kvc_shard_eco/views/kvc_shard.lef $(foreach corner,SS TT FF,build/kvc_shard_eco/views/kvc_shard_$(corner).lib)
ENGINE_ECO_VIEWS = build/kvc_engine_eco/views/kvc_engine.lef $(foreach corner,SS TT FF,build/kvc_engine_eco/views/kvc_engine_$(corner).lib)
ECO_ENV = BLOCK=$* FLOW_OUT=build/$*_eco EXTRACTION_RULES=$(KIT_UPDATE_DIR)/rcx_SS.rules LAYER_RC=$(KIT_UPDATE_DIR)/setRC.tcl $(ECO_ENV_$*)
ECO_ENV_kvc_shard = FLOW_THREADS=$(SHARD_THREADS)
ECO_ENV_kvc_engine = SHARD_VIEW_DIR=build/kvc_shard_eco/views

.PHONY: eco-kvc_shard eco-kvc_engine signoff-kvc_shard_eco signoff-kvc_engine_eco count-banned check-frozen-macros handoff
eco-kvc_shard: build/kvc_shard_eco/6_final.gds $(SHARD_ECO_VIEWS)
eco-kvc_engine: build/kvc_engine_eco/6_final.gds

# The kit update's files are named one by one, since a phony kit-update would
# make every ECO stage out of date on each call.
$(ECO_LEVELS:%=build/%_eco/7_eco_grt.odb): build/%_eco/7_eco_grt.odb: build/%/6_final.odb flow/%/eco.tcl $(ECO_SCRIPTS) $(KIT_UPDATE_FILES)
	mkdir -p build/$*_eco/logs
	$(ECO_ENV) ECO_FROM=$< ECO_TO=7_eco_grt $(OPENROAD) -log build/$*_eco/logs/7_eco_grt.log flow/$*/eco.tcl

build/kvc_engine_eco/7_eco_grt.odb: $(SHARD_ECO_VIEWS)

$(ECO_LEVELS:%=build/%_eco/7_eco.odb): build/%_eco/7_eco.odb: build/%_eco/7_eco_grt.odb flow/detail_route.tcl
	$(ECO_ENV) ROUTE_FROM=7_eco_grt ROUTE_TO=7_eco $(ROUTE_THREADS_$*:%=FLOW_THREADS=%) $(OPENROAD) -log build/$*_eco/logs/7_eco.log flow/detail_route.tcl

$(ECO_LEVELS:%=build/%_eco/6_final.odb): build/%_eco/6_final.odb: build/%_eco/7_eco.odb flow/finish.tcl
	$(ECO_ENV) FINISH_FROM=7_eco $(OPENROAD) -log build/$*_eco/logs/6_final.log flow/finish.tcl

# GDS by the final stage's rule above
BLOCK_GDS_kvc_engine_eco = build/kvc_shard_eco/6_final.gds
build/kvc_engine_eco/6_final.gds: build/kvc_shard_eco/6_final.gds

# Views, one corner a session
build/kvc_shard_eco/views/kvc_shard_%.lib: build/kvc_shard_eco/6_final.odb flow/abstract.tcl constraints/kvc_shard_func.sdc
	mkdir -p $(@D)
	BLOCK=kvc_shard FLOW_OUT=build/kvc_shard_eco CORNER=$* $(OPENROAD) -log build/kvc_shard_eco/logs/views_$*.log flow/abstract.tcl

build/kvc_shard_eco/views/kvc_shard.lef: build/kvc_shard_eco/views/kvc_shard_SS.lib

build/kvc_engine_eco/views/kvc_engine_%.lib: build/kvc_engine_eco/6_final.odb flow/abstract.tcl constraints/kvc_engine_func.sdc $(SHARD_ECO_VIEWS)
	mkdir -p $(@D)
	BLOCK=kvc_engine FLOW_OUT=build/kvc_engine_eco SHARD_VIEW_DIR=build/kvc_shard_eco/views CORNER=$* $(OPENROAD) -log build/kvc_engine_eco/logs/views_$*.log flow/abstract.tcl

build/kvc_engine_eco/views/kvc_engine.lef: build/kvc_engine_eco/views/kvc_engine_SS.lib

# Sign-off of each ECO level, with the recipe of signoff-% above
signoff-kvc_shard_eco: $(SHARD_ECO_VIEWS)
signoff-kvc_engine_eco: signoff-kvc_shard_eco

# Banned cells over the flat design, with the shard's netlist counted once for
# each shard instance of the engine. Any banned instance fails the target.
count-banned: build/kvc_engine_eco/6_final.odb build/kvc_shard_eco/6_final.odb scripts/count_banned.py $(KIT_UPDATE_DIR)/banned_cells.txt
	python3 scripts/count_banned.py --banned $(KIT_UPDATE_DIR)/banned_cells.txt build/kvc_engine_eco/6_final.v build/kvc_shard_eco/6_final.v

# Macros and shards in their frozen places at both ECO levels.
check-frozen-macros: build/kvc_shard/6_final.odb build/kvc_shard_eco/6_final.odb build/kvc_engine/6_final.odb build/kvc_engine_eco/6_final.odb scripts/check_frozen_macros.tcl
	for level in $(ECO_LEVELS); do \
	  FROZEN=build/$$level/6_final.odb ECO=build/$${level}_eco/6_final.odb $(CHECK_OPENROAD) scripts/check_frozen_macros.tcl || exit 1; \
	done

# HAND-OFF
# What chip integration reads, from the ECO databases of both levels. ASAP7's
# extraction rules hold one model for every corner, and so do the kit
# update's, so each corner's SPEF is a copy of the final stage's extraction.
HANDOFF_DIR = build/handoff
handoff: $(ECO_LEVELS:%=build/%_eco/6_final.gds) $(SHARD_ECO_VIEWS) $(ENGINE_ECO_VIEWS)
	mkdir -p $(HANDOFF_DIR)
	for level in $(ECO_LEVELS); do \
	  cp build/$${level}_eco/6_final.gds $(HANDOFF_DIR)/$$level.gds || exit 1; \
	  cp build/$${level}_eco/6_final.v $(HANDOFF_DIR)/$$level.v || exit 1; \
	  cp build/$${level}_eco/views/$$level.lef $(HANDOFF_DIR)/$$level.lef || exit 1; \
	  for corner in SS TT FF; do \
	    cp build/$${level}_eco/views/$${level}_$$corner.lib $(HANDOFF_DIR)/$${level}_$$corner.lib || exit 1; \
	    cp build/$${level}_eco/6_final.spef $(HANDOFF_DIR)/$${level}_$$corner.spef || exit 1; \
	  done; \
	  for mode in func shift; do \
	    cp constraints/$${level}_$$mode.sdc $(HANDOFF_DIR)/$${level}_$$mode.sdc || exit 1; \
	  done; \
	done

include ci.mk
include checks.mk
