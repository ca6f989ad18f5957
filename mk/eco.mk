# ======================================================================
# eco.mk                   Write limit ECO on a patched copy
# ======================================================================

ECO_PATCH    := eco/write_limit.patch
ECO_DIR      := $(abspath $(BUILD))/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_LISTS    := Makefile mk/sim.mk mk/ref.mk designs/skopelos_ccu.json
ECO_RUNS     := test=limit,seed=8 test=limit_change,seed=9
ECO_APPLY    := patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch

STAMP_eco    := $(ECO_PATCH) $(ECO_LISTS) \
                $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.v model/ref/*.sv)

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# The copy is made again only when the patch or a copied file changes, so
# the bench is not rebuilt for nothing
$(ECO_SRC)/.applied: $(BUILD)/stamps/eco.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r --parents rtl tb model $(ECO_LISTS) $(ECO_SRC)/
	@$(ECO_APPLY) -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_DIR)/patch.log; echo "ECO patch $(ECO_PATCH) does not apply"; rm -rf $(ECO_SRC); exit 1; }
	@touch $@

eco-src: $(ECO_SRC)/.applied

# Every bench run of the ECO revision, the limit runs included
eco-sim: $(ECO_SRC)/.applied
	$(MAKE) -C $(ECO_SRC) sim BUILD=$(ECO_DIR)/build THREADS=$(THREADS)

eco-sim-limit: $(ECO_SRC)/.applied
	$(MAKE) -C $(ECO_SRC) sim BUILD=$(ECO_DIR)/build THREADS=$(THREADS) SIM_RUNS="$(ECO_RUNS)" SIM32_RUNS=

eco-ref-compare: $(ECO_SRC)/.applied
	$(MAKE) -C $(ECO_SRC) ref-compare BUILD=$(ECO_DIR)/build THREADS=$(THREADS)

# Writes the patch again from the files under $(ECO_SRC), after they have
# been edited there. A later change of a copied file remakes the copy and
# loses the edits.
eco-diff:
	@rm -rf $(ECO_DIR)/diff
	@mkdir -p $(ECO_DIR)/diff/a $(ECO_DIR)/diff/b
	@cp -r --parents rtl tb model $(ECO_LISTS) $(ECO_DIR)/diff/a/
	@cd $(ECO_SRC) && cp -r --parents rtl tb model $(ECO_LISTS) $(ECO_DIR)/diff/b/
	@cd $(ECO_DIR)/diff && { git diff --no-index --no-prefix a b > raw.patch; test $$? -le 1; }
	@test -s $(ECO_DIR)/diff/raw.patch || { echo "eco-diff: $(ECO_SRC) holds no change"; exit 1; }
	sed 's|^diff --git b/\(.*\) b/|diff --git a/\1 b/|' $(ECO_DIR)/diff/raw.patch > $(ECO_PATCH)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# The patch against the checkout as it stands, touching nothing
eco-check:
	@$(ECO_APPLY) --dry-run < $(ECO_PATCH) > /dev/null \
	  || { $(ECO_APPLY) --dry-run < $(ECO_PATCH); echo "ECO patch $(ECO_PATCH) no longer applies"; exit 1; }
	@echo "ECO patch applies"

# The same check on a copy with one context line of the decoder changed
eco-check-fails:
	@rm -rf $(ECO_DIR)/stale
	@mkdir -p $(ECO_DIR)/stale
	@cp -r --parents rtl tb model $(ECO_LISTS) $(ECO_DIR)/stale/
	@sed -i 's/assign table_write = region_write != 8.d0;/assign table_write = |region_write;/' \
	  $(ECO_DIR)/stale/rtl/ccu_config_decoder.sv
	@grep -q 'assign table_write = |region_write;' $(ECO_DIR)/stale/rtl/ccu_config_decoder.sv \
	  || { echo "eco-check-fails: the decoder line to change was not found"; exit 1; }
	@if $(ECO_APPLY) --dry-run -d $(ECO_DIR)/stale < $(ECO_PATCH) > $(ECO_DIR)/stale.log 2>&1; then \
	  echo "eco-check-fails: the patch applied to a changed decoder"; exit 1; \
	fi
	@grep -q 'FAILED' $(ECO_DIR)/stale.log \
	  || { cat $(ECO_DIR)/stale.log; echo "eco-check-fails: no failed hunk reported"; exit 1; }
	@echo "ECO patch check fails on a changed decoder, as it must"

# Top mutant 21 by hand: the flit register counts one word more in every
# flit. The limit runs must fail on it.
ECO_MUTANT   := $(ECO_DIR)/mutant21

eco-sim-fails: $(ECO_SRC)/.applied
	@rm -rf $(ECO_MUTANT)
	@cp -r $(ECO_SRC) $(ECO_MUTANT)
	@sed -i 's/push_words = push_words + {3.d0, push_mask\[bit_index\]};/push_words = ((bit_index == 0) ? (push_words | 4'"'"'d1) : push_words) + {3'"'"'d0, push_mask[bit_index]};/' \
	  $(ECO_MUTANT)/rtl/ccu_drain_flit_reg.sv
	@grep -q 'push_words | 4' $(ECO_MUTANT)/rtl/ccu_drain_flit_reg.sv \
	  || { echo "eco-sim-fails: the flit register line to mutate was not found"; exit 1; }
	@if $(MAKE) -C $(ECO_MUTANT) sim BUILD=$(ECO_MUTANT)/build THREADS=$(THREADS) SIM_RUNS="$(ECO_RUNS)" SIM32_RUNS=; then \
	  echo "eco-sim-fails: the limit runs passed with mutant 21"; exit 1; \
	fi
	@grep -l '^BENCH FAIL' $(ECO_MUTANT)/build/sim/test_limit*.log \
	  || { echo "eco-sim-fails: no limit run reached a verdict"; exit 1; }
	@echo "limit runs fail with mutant 21, as they must"

.PHONY: eco-src eco-sim eco-sim-limit eco-ref-compare eco-diff eco-check eco-check-fails eco-sim-fails

# ----------------------------------------------------------------------
# Layout of the ECO revision
# ----------------------------------------------------------------------

# The ECO edits the base revision's final database, which make builds
# first. The partitions and the top's views of them are the base
# revision's, and the partitions are copied beside the ECO top as the
# revision hands them off.
ECO_TOP      := $(ECO_DIR)/skopelos_ccu
ECO_BASE     := $(BUILD)/skopelos_ccu
ECO_LOGS     := $(ECO_TOP)/logs
ECO_STAGE    := LEVEL=skopelos_ccu BUILD=$(BUILD) THREADS=$(THREADS) ECO_OUT=$(ECO_TOP)
ECO_PARTS    := $(foreach level,ccu_bank ccu_drain,$(foreach kind,odb v def gds,$(ECO_DIR)/$(level)/9_final.$(kind)))

# Stage script, log name, settings. The log takes the console, which
# holds a script's own error message, unlike openroad -log.
eco_openroad = $(ECO_STAGE) $(3) openroad -exit -no_init -threads $(THREADS) \
               flow/skopelos_ccu/$(1).tcl > $(ECO_LOGS)/$(2).log 2>&1 || { tail -20 $(ECO_LOGS)/$(2).log; exit 1; }

# The patched RTL through the top's synthesis, for equivalence
$(ECO_TOP)/synth.v: $(ECO_SRC)/.applied $(SYNTH_COMMON)
	@mkdir -p $(ECO_LOGS)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/common/config.mk \
	  WORK_HOME=$(ECO_TOP)/orfs \
	  PROJECT_DIR=$(CURDIR) \
	  RTL_FILES="$$(echo $(ECO_SRC)/rtl/*.sv)" \
	  NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  $(synth_args_skopelos_ccu) $(ORFS_ARGS) \
	  $(ECO_TOP)/orfs/results/asap7/skopelos_ccu/base/1_2_yosys.v > $(ECO_LOGS)/synth.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	cp $(ECO_TOP)/orfs/results/asap7/skopelos_ccu/base/1_2_yosys.v $@

# The new register's cone alone, mapped as the top is
$(ECO_TOP)/limit_cone.v: $(ECO_SRC)/.applied flow/skopelos_ccu/eco_limit_synth.tcl
	@mkdir -p $(ECO_LOGS)
	ECO_SRC=$(ECO_SRC) OUT=$(ECO_TOP) DONT_USE="$(DONT_USE)" CLOCK_PERIOD_PS=1000 \
	  yosys -q -l $(ECO_LOGS)/limit_cone.log -c flow/skopelos_ccu/eco_limit_synth.tcl

# Netlist edit, placement of the new cells and global route of the
# changed nets, then their detailed route. The route reads the whole top
# and needs about as much memory as the flow's route stage.
$(ECO_TOP)/eco_grt.odb: $(ECO_BASE)/9_final.odb $(ECO_TOP)/limit_cone.v flow/skopelos_ccu/eco_limit.tcl flow/common/eco_route.tcl \
                       flow/common/partition_cells.tcl
	@mkdir -p $(ECO_LOGS)
	$(call eco_openroad,eco_limit,eco_limit,CONE=$(ECO_TOP)/limit_cone.v)

$(ECO_TOP)/9_eco.odb: $(ECO_TOP)/eco_grt.odb flow/skopelos_ccu/eco_limit_route.tcl flow/common/eco_route.tcl
	$(call eco_openroad,eco_limit_route,eco_limit_route)

# Fill, netlist and extraction by the flow's final stage, with the base
# revision's partition views
$(ECO_TOP)/9_final.odb: $(ECO_TOP)/9_eco.odb flow/common/final.tcl
	LEVEL=skopelos_ccu BUILD=$(ECO_DIR) THREADS=$(THREADS) VIEWS_DIR=$(abspath $(ECO_BASE))/views CORNERS="slow fast" \
	  openroad -exit -no_init -log $(ECO_LOGS)/final.log flow/common/final.tcl > /dev/null \
	  || { tail -20 $(ECO_LOGS)/final.log; exit 1; }

# Timing at SS and FF with the routed partitions' views, before and after
$(ECO_TOP)/reports/timing_before.rpt: $(ECO_BASE)/9_final.odb flow/skopelos_ccu/eco_limit_timing.tcl
	@mkdir -p $(ECO_LOGS)
	$(call eco_openroad,eco_limit_timing,timing_before,CORNERS="slow fast" DB=$< SPEF=$(<:.odb=.spef) REPORT=$@)

$(ECO_TOP)/reports/timing_after.rpt: $(ECO_TOP)/9_final.odb flow/skopelos_ccu/eco_limit_timing.tcl
	$(call eco_openroad,eco_limit_timing,timing_after,CORNERS="slow fast" DB=$< SPEF=$(<:.odb=.spef) REPORT=$@)

# Estimate after global route: the base revision's parasitics, and the
# changed nets' estimated from placement
$(ECO_TOP)/reports/timing_grt.rpt: $(ECO_TOP)/eco_grt.odb flow/skopelos_ccu/eco_limit_timing.tcl
	$(call eco_openroad,eco_limit_timing,timing_grt,CORNERS="slow fast" DB=$< SPEF=$(ECO_BASE)/9_final.spef REPORT=$@)

$(ECO_PARTS): $(ECO_DIR)/%: $(BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

# GDS as the flow writes it, with the partitions' GDS
$(ECO_TOP)/9_final.gds: $(ECO_TOP)/9_final.odb $(ECO_PARTS) $(BUILD)/stamps/gds.sha
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT)/KLayout/asap7.lyt --output $(ECO_TOP)/klayout.lyt \
	  --lef-files $(KIT_LEFS) $(EXTRA_LEFS_skopelos_ccu) --reference-dir $(ECO_TOP)
	$(PYTHON_EXE) flow/common/def_split.py $(ECO_TOP)/9_final.def $(ECO_TOP)/9_final.split.def
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=skopelos_ccu \
	  -rd in_def=$(ECO_TOP)/9_final.split.def -rd in_files="$(KIT_GDS) $(filter %.gds,$(ECO_PARTS))" \
	  -rd seal_file="" -rd out_file=$(@:.gds=.new.gds) -rd tech_file=$(ECO_TOP)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	! grep -q '^\[ERROR' $(ECO_LOGS)/gds.log
	mv $(@:.gds=.new.gds) $@

# The patched copy's design description with its sources named by their
# place in the copy, since sign-off reads a design's paths from the
# project's root
$(ECO_DIR)/skopelos_ccu.json: $(ECO_SRC)/.applied
	sed -E 's#"(rtl|tb|model)/#"$(ECO_SRC)/\1/#; s#^( *)"tb"( *)$$#\1"$(ECO_SRC)/tb"\2#' \
	  $(ECO_SRC)/designs/skopelos_ccu.json > $@

eco-synth: $(ECO_TOP)/synth.v
eco-grt: $(ECO_TOP)/reports/timing_before.rpt $(ECO_TOP)/reports/timing_grt.rpt
eco-layout: $(ECO_TOP)/9_final.gds $(ECO_TOP)/reports/timing_before.rpt $(ECO_TOP)/reports/timing_after.rpt
	@sed -n '1,8p' $(ECO_TOP)/reports/eco_limit.rpt
	@grep -h "worst slack" $(ECO_TOP)/reports/timing_before.rpt | sed 's/^/before: /'
	@grep -h "worst slack" $(ECO_TOP)/reports/timing_after.rpt | sed 's/^/after:  /'

# Scan shift through every chain of the ECO top and its partitions
eco-scan-shift: $(ECO_TOP)/9_final.odb $(ECO_PARTS)
	@$(MAKE) --no-print-directory scan-shift-skopelos_ccu BUILD=$(ECO_DIR) THREADS=$(THREADS)

# Sign-off of the ECO top, and of the partitions shown unchanged
eco-signoff: $(ECO_TOP)/9_final.gds $(ECO_TOP)/synth.v $(ECO_DIR)/skopelos_ccu.json
	signoff run signoff/eco/skopelos_ccu.toml -D build=$(BUILD) --out $(BUILD)/signoff/eco_skopelos_ccu
	signoff run signoff/eco/ccu_bank.toml -D build=$(BUILD) --out $(BUILD)/signoff/eco_ccu_bank
	signoff run signoff/eco/ccu_drain.toml -D build=$(BUILD) --out $(BUILD)/signoff/eco_ccu_drain

.PHONY: eco-synth eco-grt eco-layout eco-scan-shift eco-signoff
