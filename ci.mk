SIGNOFF_JOBS ?= 8
CI_OUT := $(BUILD_DIR)/signoff
CI_LOGS := $(BUILD_DIR)/ci
CI_PART = scripts/ci_parts.sh run $(CI_LOGS) $(@:ci-part-%=%)

.PHONY: ci vectors model-check

vectors:
	$(MAKE) -f model/model.mk vectors

model-check:
	$(MAKE) -f model/model.mk model-check

# CI LANES
# Checks run on every landing, in three lanes side by side that ask for 15 threads at most: the top's bench,
# coverage and mutants at 7 jobs, then the speed grade's at 11; the partition's at 4 jobs, then release 1.2's
# benches and the short checks; and the flows of the three partitions in 4 job slots, then the grade partition's
# bench, coverage and mutants. Each part leaves its log and exit status in build/ci, and ci fails,
# printing the logs, when any part failed. A part takes an earlier part's results as they are (make -o), so that a
# failed stage is not run again behind it.
CI_TOP_JOBS := 7
CI_LANE_JOBS := 4
CI_TOP_PARTS := top-bench grade-top-bench
CI_BENCH_PARTS := partition-bench eco-bench-partition eco-bench-top compact-design-partition compact-design-top \
  settings-proof rtl-equiv model
CI_FLOW_PARTS := release-synth compact-synth grade-synth release-place compact-place grade-place \
  release-early-partition compact-early-partition grade-early-partition release-checks release-views compact-checks \
  compact-views grade-checks grade-views release-early-top compact-early-top grade-early-top grade-partition-bench
CI_LANE = $(MAKE) --no-print-directory PLACE_EFFORT=ci VIEW_STAGE=5_place

ci:
	rm -rf $(CI_LOGS)
	scripts/ci_parts.sh run $(CI_LOGS) eco-src $(MAKE) --no-print-directory eco-src
	scripts/ci_parts.sh run $(CI_LOGS) grade-src $(MAKE) --no-print-directory grade125-src
	$(CI_LANE) $(addprefix ci-part-,$(CI_TOP_PARTS)) & \
	$(CI_LANE) -j $(CI_LANE_JOBS) $(addprefix ci-part-,$(CI_BENCH_PARTS)) & \
	$(CI_LANE) -j $(CI_LANE_JOBS) $(addprefix ci-part-,$(CI_FLOW_PARTS)) & \
	wait
	scripts/ci_parts.sh report $(CI_LOGS) eco-src grade-src $(CI_TOP_PARTS) $(CI_BENCH_PARTS) $(CI_FLOW_PARTS)

.PHONY: $(addprefix ci-part-,$(CI_TOP_PARTS) $(CI_BENCH_PARTS) $(CI_FLOW_PARTS))

# BENCHES
ci-part-top-bench:
	@$(CI_PART) signoff run signoff/neiva_demod.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_JOBS) \
	  --out $(CI_OUT)/neiva_demod.ci

ci-part-partition-bench:
	@$(CI_PART) signoff run signoff/demod_part.toml --only lock,design,bench,coverage,mutants -j $(CI_LANE_JOBS) \
	  --out $(CI_OUT)/demod_part.ci

# Release 1.2: the patched benches pass, and the settings handshake proof holds on the patched module and fails on
# release 1.1. The compact derivative runs the same sources and benches, so only its configurations are checked.
ci-part-eco-bench-partition: | ci-part-partition-bench
	@$(CI_PART) signoff run signoff/demod_part_eco.toml --only lock,design,bench -j $(CI_LANE_JOBS) \
	  --out $(CI_OUT)/demod_part_eco.ci

ci-part-eco-bench-top: | ci-part-eco-bench-partition
	@$(CI_PART) signoff run signoff/neiva_demod_eco.toml --only lock,design,bench -j $(CI_LANE_JOBS) \
	  --out $(CI_OUT)/neiva_demod_eco.ci

ci-part-compact-design-partition: | ci-part-eco-bench-top
	@$(CI_PART) signoff run signoff/demod_part_compact.toml --only lock,design -j 1 --out $(CI_OUT)/demod_part_compact.ci

ci-part-compact-design-top: | ci-part-eco-bench-top
	@$(CI_PART) signoff run signoff/neiva_demod_compact.toml --only lock,design -j 1 --out $(CI_OUT)/neiva_demod_compact.ci

ci-part-settings-proof: | ci-part-eco-bench-top
	@$(CI_PART) $(MAKE) --no-print-directory -o $(ECO_SRC)/applied proof-settings proof-settings-fails

ci-part-rtl-equiv: | ci-part-eco-bench-top
	@$(CI_PART) $(MAKE) --no-print-directory equiv-rtl

ci-part-model: | ci-part-eco-bench-top
	@$(CI_PART) $(MAKE) --no-print-directory model-check

# FLOWS
# Both syntheses run side by side, then both placements at two threads each, and then the sessions on the placed
# partitions at one thread each; the early runs take one job each. The placement is the same at two threads as at
# four (equal databases).
CI_PLACE_SESSION := openroad -exit -no_init -threads 2
CI_SESSION := openroad -exit -no_init -threads 1
CI_COMPACT_PLACE_SESSION := flow/compact/openroad.sh 2
CI_COMPACT_SESSION := flow/compact/openroad.sh 1
CI_RELEASE_MAKE = $(MAKE) --no-print-directory -o $(BUILD_DIR)/demod_part/1_synth.v -o $(BUILD_DIR)/neiva_demod/1_synth.v
CI_COMPACT_MAKE = $(COMPACT_MAKE) -o $(COMPACT_PART_DIR)/1_synth.v -o $(COMPACT_TOP_DIR)/1_synth.v

ci-part-release-synth:
	@$(CI_PART) $(MAKE) --no-print-directory $(BUILD_DIR)/demod_part/1_synth.v $(BUILD_DIR)/neiva_demod/1_synth.v

ci-part-compact-synth:
	@$(CI_PART) $(COMPACT_MAKE) $(COMPACT_PART_DIR)/1_synth.v $(COMPACT_TOP_DIR)/1_synth.v

ci-part-release-place: | ci-part-release-synth
	@$(CI_PART) $(CI_RELEASE_MAKE) OPENROAD="$(CI_PLACE_SESSION)" place-demod_part

ci-part-compact-place: | ci-part-compact-synth
	@$(CI_PART) $(CI_COMPACT_MAKE) OPENROAD="$(CI_COMPACT_PLACE_SESSION)" place-demod_part

# The release partition's constraints, macros, supplies, floorplan and scan targets, and its lane registers.
ci-part-release-checks: | ci-part-release-place ci-part-compact-place
	@$(CI_PART) $(CI_RELEASE_MAKE) -o $(BUILD_DIR)/demod_part/5_place.odb OPENROAD="$(CI_SESSION)" ci-flow check-kept-registers

ci-part-release-views: | ci-part-release-place ci-part-compact-place
	@$(CI_PART) $(CI_RELEASE_MAKE) -o $(BUILD_DIR)/demod_part/5_place.odb OPENROAD="$(CI_SESSION)" VIEW_STAGE=5_place views

ci-part-release-early-partition: | ci-part-release-place ci-part-compact-place
	@$(CI_PART) signoff run signoff/demod_part.toml --early $(BUILD_DIR)/demod_part/5_place.odb -j 1 \
	  --out $(CI_OUT)/demod_part.early

ci-part-release-early-top: | ci-part-release-views
	@$(CI_PART) signoff run signoff/neiva_demod.toml --early $(BUILD_DIR)/neiva_demod/1_synth.v -j 1 \
	  --out $(CI_OUT)/neiva_demod.early

# Release 1.3: the compact partition's floorplan and scan targets (62% utilization) and the early runs of both
# compact levels, the top's with the views of the compact partition's placement.
ci-part-compact-checks: | ci-part-release-place ci-part-compact-place
	@$(CI_PART) $(CI_COMPACT_MAKE) -o $(COMPACT_PART_DIR)/5_place.odb OPENROAD="$(CI_COMPACT_SESSION)" \
	  check-floorplan LEVELS=demod_part

ci-part-compact-views: | ci-part-release-place ci-part-compact-place
	@$(CI_PART) $(CI_COMPACT_MAKE) -o $(COMPACT_PART_DIR)/5_place.odb OPENROAD="$(CI_COMPACT_SESSION)" VIEW_STAGE=5_place \
	  views

ci-part-compact-early-partition: | ci-part-release-place ci-part-compact-place
	@$(CI_PART) signoff run signoff/demod_part_compact.toml --early $(COMPACT_PART_DIR)/5_place.odb -j 1 \
	  --out $(CI_OUT)/demod_part_compact.early

ci-part-compact-early-top: | ci-part-compact-views
	@$(CI_PART) signoff run signoff/neiva_demod_compact.toml --early $(COMPACT_TOP_DIR)/1_synth.v -j 1 \
	  --out $(CI_OUT)/neiva_demod_compact.early

# RELEASE 1.4
# The speed grade's benches, coverage and mutants on its patched sources, its partition placed at CI effort with
# the floorplan check, and the early runs of both grade levels, the top's with the views of the grade partition's
# placement.
CI_GRADE_MAKE = $(GRADE_MAKE) -o $(GRADE_PART_DIR)/1_synth.v -o $(GRADE_TOP_DIR)/1_synth.v
CI_GRADE_PLACE_SESSION := flow/grade125/openroad.sh 2
CI_GRADE_SESSION := flow/grade125/openroad.sh 1

# The grade's top bench follows the release's in the first lane and takes the second lane's threads too, which has
# finished by then; the grade's partition bench ends the flow lane.
CI_GRADE_TOP_JOBS := 11

ci-part-grade-top-bench: | ci-part-top-bench
	@$(CI_PART) signoff run signoff/neiva_demod_grade125.toml --only lock,design,bench,coverage,mutants -j $(CI_GRADE_TOP_JOBS) \
	  --out $(CI_OUT)/neiva_demod_grade125.ci

ci-part-grade-partition-bench: | ci-part-release-early-top ci-part-compact-early-top ci-part-grade-early-top
	@$(CI_PART) signoff run signoff/demod_part_grade125.toml --only lock,design,bench,coverage,mutants -j $(CI_LANE_JOBS) \
	  --out $(CI_OUT)/demod_part_grade125.ci

ci-part-grade-synth:
	@$(CI_PART) $(GRADE_MAKE) $(GRADE_PART_DIR)/1_synth.v $(GRADE_TOP_DIR)/1_synth.v

ci-part-grade-place: | ci-part-grade-synth
	@$(CI_PART) $(CI_GRADE_MAKE) OPENROAD="$(CI_GRADE_PLACE_SESSION)" place-demod_part

ci-part-grade-checks: | ci-part-release-place ci-part-compact-place ci-part-grade-place
	@$(CI_PART) $(CI_GRADE_MAKE) -o $(GRADE_PART_DIR)/5_place.odb OPENROAD="$(CI_GRADE_SESSION)" \
	  check-floorplan LEVELS=demod_part

ci-part-grade-views: | ci-part-release-place ci-part-compact-place ci-part-grade-place
	@$(CI_PART) $(CI_GRADE_MAKE) -o $(GRADE_PART_DIR)/5_place.odb OPENROAD="$(CI_GRADE_SESSION)" VIEW_STAGE=5_place \
	  views

ci-part-grade-early-partition: | ci-part-release-place ci-part-compact-place ci-part-grade-place
	@$(CI_PART) signoff run signoff/demod_part_grade125.toml --early $(GRADE_PART_DIR)/5_place.odb -j 1 \
	  --out $(CI_OUT)/demod_part_grade125.early

ci-part-grade-early-top: | ci-part-grade-views
	@$(CI_PART) signoff run signoff/neiva_demod_grade125.toml --early $(GRADE_TOP_DIR)/1_synth.v -j 1 \
	  --out $(CI_OUT)/neiva_demod_grade125.early
