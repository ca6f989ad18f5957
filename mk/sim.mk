# ======================================================================
# sim.mk                   Testbench runs on the RTL with Verilator
# ======================================================================

SIM_DIR      := $(BUILD)/sim
SIM_PERIOD   ?= 1.25

# One word a run, plusargs separated by commas, as sign-off runs them
SIM_RUNS     ?= test=workload,seed=1 \
                test=cache,seed=2 \
                test=drain,seed=3 \
                test=coherence,seed=4 \
                test=random,profile=collide,seed=11 \
                test=random,profile=wide,seed=12 \
                test=reset_core,seed=5 \
                test=reset_noc,seed=6 \
                test=reset_min,seed=7,verilator+rand+reset+2,verilator+seed+7 \
                test=stray_answer_reset,seed=13 \
                test=repeated_ack,seed=14 \
                test=early_fill,seed=15

SIM_BENCH    := tb/ccu_tb_pkg.sv \
                tb/ccu_tb_core.sv \
                tb/ccu_tb_noc.sv \
                tb/ccu_tb_check.sv \
                tb/ccu_tb.sv

SIM_SOURCES  := $(sort $(wildcard tb/models/*.v)) \
                $(sort $(wildcard rtl/*.sv)) \
                $(sort $(wildcard model/ref/*.sv)) \
                $(SIM_BENCH)

DRAIN_SOURCES := tb/models/fakeram7_64x256.v \
                 $(sort $(wildcard rtl/ccu_drain*.sv)) \
                 rtl/ccu_clock_gate.sv \
                 rtl/ccu_sram_64x256.sv \
                 model/ref/ccu_ref_drain.sv \
                 tb/ccu_drain_tb.sv

SIM_FLAGS    := --binary --timing --timescale 1ns/1ps \
                --x-initial unique --x-assign unique \
                -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
                --build-jobs $(THREADS) -CFLAGS -O1

$(SIM_DIR)/top/Vccu_tb: $(SIM_SOURCES) mk/sim.mk
	@mkdir -p $(SIM_DIR)/top
	verilator $(SIM_FLAGS) --top-module ccu_tb --Mdir $(SIM_DIR)/top -o Vccu_tb $(SIM_SOURCES) \
	  > $(SIM_DIR)/top/build.log 2>&1 || { grep -m 20 '%Error' $(SIM_DIR)/top/build.log; exit 1; }

$(SIM_DIR)/drain/Vccu_drain_tb: $(DRAIN_SOURCES) mk/sim.mk
	@mkdir -p $(SIM_DIR)/drain
	verilator $(SIM_FLAGS) --top-module ccu_drain_tb --Mdir $(SIM_DIR)/drain -o Vccu_drain_tb $(DRAIN_SOURCES) \
	  > $(SIM_DIR)/drain/build.log 2>&1 || { grep -m 20 '%Error' $(SIM_DIR)/drain/build.log; exit 1; }

# Another tracker size: ccu_drain is compiled from a copy whose default is
# changed, since -G reaches only the top and defparam takes one dot.
# CCU_TRACKER_ENTRIES gives the bench and ccu_ref_drain the same size.
TRACKER_COPY  := $(BUILD)/tracker

$(TRACKER_COPY)/ccu_drain_%.sv: rtl/ccu_drain.sv mk/sim.mk
	@mkdir -p $(@D)
	@sed 's/^\( *parameter int TRACKER_ENTRIES *= *\)16$$/\1$*/' $< > $@.new
	@[ "$$(grep -c '^ *parameter int TRACKER_ENTRIES *= *$*$$' $@.new)" = 1 ] \
	  || { rm -f $@.new; echo "$<: no default of 16 for TRACKER_ENTRIES to change"; exit 1; }
	@mv $@.new $@

SIM32_DIR     := $(SIM_DIR)/tracker32
SIM32_ENTRIES := 32
SIM32_RUNS    ?= test=scattered_acks,seed=16
SIM32_SOURCES := $(filter-out rtl/ccu_drain.sv,$(SIM_SOURCES)) $(TRACKER_COPY)/ccu_drain_$(SIM32_ENTRIES).sv

$(SIM32_DIR)/Vccu_tb: $(SIM32_SOURCES) $(wildcard tb/*.svh) mk/sim.mk
	@mkdir -p $(SIM32_DIR)
	verilator $(SIM_FLAGS) -Itb +define+CCU_TRACKER_ENTRIES=$(SIM32_ENTRIES) --top-module ccu_tb \
	  --Mdir $(SIM32_DIR) -o Vccu_tb $(SIM32_SOURCES) \
	  > $(SIM32_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(SIM32_DIR)/build.log; exit 1; }

# Runs $(2) on bench $(1) with logs in $(3), label $(4) after the
# plusargs. Any verdict but BENCH PASS sets status to 1.
sim_runs = for run in $(2); do \
	  args="+$${run//,/ +}"; \
	  log="$(3)/$${run//[=,+]/_}.log"; \
	  start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(SIM_PERIOD) > "$$log" 2>&1 || status=1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' "$$log" | tail -n 1); \
	  printf '%-72s %-16s %5.1f s\n' "$$args$(4)" "$${verdict:-no verdict}" "$$seconds"; \
	  grep -E '^(FIGURE|ERROR)' "$$log" | head -n 3 | sed 's/^/    /'; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done

# Every run goes, the 32-entry runs included, and the target fails if any
# run's verdict is not BENCH PASS. SIM32_RUNS= leaves the 32-entry bench out.
sim: $(SIM_DIR)/top/Vccu_tb $(if $(strip $(SIM32_RUNS)),$(SIM32_DIR)/Vccu_tb)
	@status=0; \
	$(call sim_runs,$(SIM_DIR)/top/Vccu_tb,$(SIM_RUNS),$(SIM_DIR),); \
	$(call sim_runs,$(SIM32_DIR)/Vccu_tb,$(SIM32_RUNS),$(SIM32_DIR), ($(SIM32_ENTRIES) entries)); \
	exit $$status

sim-tracker32: $(SIM32_DIR)/Vccu_tb
	@status=0; \
	$(call sim_runs,$(SIM32_DIR)/Vccu_tb,$(SIM32_RUNS),$(SIM32_DIR), ($(SIM32_ENTRIES) entries)); \
	exit $$status

# The seeds of the unit bench's sign-off runs
DRAIN_SEEDS  ?= 1 2

sim-drain: $(SIM_DIR)/drain/Vccu_drain_tb
	@status=0; \
	for seed in $(DRAIN_SEEDS); do \
	  log="$(SIM_DIR)/drain/seed$$seed.log"; \
	  $(SIM_DIR)/drain/Vccu_drain_tb +seed=$$seed +period_ns=$(SIM_PERIOD) > "$$log" 2>&1 || status=1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' "$$log" | tail -n 1); \
	  printf '%-72s %-16s\n' "+seed=$$seed" "$${verdict:-no verdict}"; \
	  grep -E '^(NOTE|ERROR)' "$$log" | head -n 12 | sed 's/^/    /'; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

.PHONY: sim sim-tracker32 sim-drain
