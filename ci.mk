# CONTINUOUS INTEGRATION
# The README's test command. Each signoff run gets its own output folder,
# since a run empties its folder first.
CI_OUT = build/ci
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-bench ci-mutants ci-early ci-checks

ci: ci-bench ci-mutants ci-flow ci-checks

ci-bench:
	signoff run signoff/kvc_shard.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/kvc_shard_bench
	signoff run signoff/kvc_engine.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/kvc_engine_bench

ci-mutants:
	signoff run signoff/kvc_shard.toml --only mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/kvc_shard_mutants
	signoff run signoff/kvc_engine.toml --only mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/kvc_engine_mutants

# Own checks, each first shown to fail on a bad input.
ci-checks: check-floorplan-kvc_shard
	tests/faults/run.sh placed
