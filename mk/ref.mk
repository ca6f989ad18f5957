# ======================================================================
# ref.mk                   RTL against the reference model
# ======================================================================

REF_DIR     := $(BUILD)/ref
REF_SEEDS   ?= 1 2 3 4 5 6 7 8
REF_CYCLES  ?= 100000
REF_RESETS  ?= 6

REF_SOURCES := tb/ccu_ref_tb.sv \
               $(sort $(wildcard model/ref/*.sv)) \
               $(sort $(wildcard rtl/*.sv)) \
               $(sort $(wildcard tb/models/*.v))

REF_FLAGS   := --binary --timing --timescale 1ps/100fs --no-sched-zero-delay \
               --top-module ccu_ref_tb --x-assign 0 --x-initial 0 \
               -Wno-fatal -Wno-lint -Wno-style \
               --build-jobs $(THREADS) -CFLAGS -O1

$(REF_DIR)/Vccu_ref_tb: $(REF_SOURCES) mk/ref.mk
	@mkdir -p $(REF_DIR)
	verilator $(REF_FLAGS) --Mdir $(REF_DIR) -o Vccu_ref_tb $(REF_SOURCES) > $(REF_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(REF_DIR)/build.log; exit 1; }

# 32 tracker entries, from the copy of ccu_drain that sim.mk makes
REF32_DIR     := $(REF_DIR)/tracker32
REF32_ENTRIES := 32
REF32_SEEDS   ?= 1
REF32_SOURCES := $(filter-out rtl/ccu_drain.sv,$(REF_SOURCES)) $(BUILD)/tracker/ccu_drain_$(REF32_ENTRIES).sv

$(REF32_DIR)/Vccu_ref_tb: $(REF32_SOURCES) mk/ref.mk
	@mkdir -p $(REF32_DIR)
	verilator $(REF_FLAGS) +define+CCU_TRACKER_ENTRIES=$(REF32_ENTRIES) --Mdir $(REF32_DIR) -o Vccu_ref_tb \
	  $(REF32_SOURCES) > $(REF32_DIR)/build.log 2>&1 || { tail -n 40 $(REF32_DIR)/build.log; exit 1; }

# Runs seeds $(2) on bench $(1) with logs in $(3), summary lines led by
# $(4). A seed that does not print BENCH PASS sets status to 1.
ref_seeds = for seed in $(2); do \
	  $(1) +seed=$$seed +cycles=$(REF_CYCLES) +resets=$(REF_RESETS) \
	    > $(3)/seed$$seed.log 2>&1 || status=1; \
	  grep '^MISMATCH' $(3)/seed$$seed.log | grep -v 'without valid' | head -n 5; \
	  grep '^MISMATCH.*without valid' $(3)/seed$$seed.log | head -n 3; \
	  grep -E '^(seed|BENCH)' $(3)/seed$$seed.log | sed 's/^/$(4)/'; \
	  grep -q '^BENCH PASS' $(3)/seed$$seed.log || status=1; \
	done

# Every seed runs, the 32-entry seeds included, and the target fails if
# any seed did not print BENCH PASS. REF32_SEEDS= leaves the 32-entry
# bench out.
ref-compare: $(REF_DIR)/Vccu_ref_tb $(if $(strip $(REF32_SEEDS)),$(REF32_DIR)/Vccu_ref_tb)
	@status=0; \
	$(call ref_seeds,$(REF_DIR)/Vccu_ref_tb,$(REF_SEEDS),$(REF_DIR),); \
	$(call ref_seeds,$(REF32_DIR)/Vccu_ref_tb,$(REF32_SEEDS),$(REF32_DIR),$(REF32_ENTRIES) entries: ); \
	exit $$status

ref-compare-tracker32: $(REF32_DIR)/Vccu_ref_tb
	@status=0; \
	$(call ref_seeds,$(REF32_DIR)/Vccu_ref_tb,$(REF32_SEEDS),$(REF32_DIR),$(REF32_ENTRIES) entries: ); \
	exit $$status

.PHONY: ref-compare ref-compare-tracker32
