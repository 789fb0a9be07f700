FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

OPENROAD = openroad -no_init -no_splash -threads 8 -exit
KIT_LIBS = $(filter-out %250407.lib.gz,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_[STF][STF]_nldm_*.lib*))
KIT = build/kit/lib/.unpacked
RTL = $(wildcard rtl/*.sv)
SHARD_VIEWS = build/kvc_shard/views/kvc_shard.lef $(foreach corner,SS TT FF,build/kvc_shard/views/kvc_shard_$(corner).lib)
ABSTRACT_STAGE ?= 3_place

.PHONY: shard engine ci-flow check-floorplan early model
.SECONDARY:

shard: build/kvc_shard/3_place.odb
engine: build/kvc_engine/3_place.odb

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
build/%/4_cts.odb: build/%/3_place.odb flow/%/clock.tcl
	BLOCK=$* $(OPENROAD) -log build/$*/logs/4_cts.log flow/$*/clock.tcl

# SHARD VIEWS
build/kvc_shard/views/kvc_shard_%.lib: build/kvc_shard/$(ABSTRACT_STAGE).odb flow/abstract.tcl constraints/kvc_shard_func.sdc
	mkdir -p $(@D)
	BLOCK=kvc_shard CORNER=$* SOURCE_STAGE=$(ABSTRACT_STAGE) $(OPENROAD) -log build/kvc_shard/logs/views_$*.log flow/abstract.tcl

build/kvc_shard/views/kvc_shard.lef: build/kvc_shard/views/kvc_shard_SS.lib

# CHECKS
check-floorplan-%: build/%/3_place.odb
	BLOCK=$* $(OPENROAD) -log build/$*/logs/check_floorplan.log scripts/check_floorplan.tcl

early-%: build/%/3_place.odb
	signoff run signoff/$*.toml --early build/$*/3_place.odb

eco-check-%: build/%/3_place.odb
	BLOCK=$* $(OPENROAD) -log build/$*/logs/eco_check.log flow/$*/eco.tcl

check-floorplan: check-floorplan-kvc_shard check-floorplan-kvc_engine
early: early-kvc_shard early-kvc_engine

# CI runs the shard through placement and holds both levels' constraints to their limits.
ci-flow: check-floorplan-kvc_shard early-kvc_shard build/kvc_engine/1_synth.v
	signoff run signoff/kvc_engine.toml --early build/kvc_engine/1_synth.v

model:
	$(MAKE) -C model/murphi

include ci.mk
