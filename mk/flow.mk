# ======================================================================
# flow.mk                  Synthesis of every level, partitions to placement
# ======================================================================

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE       ?= python3

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*
RTL      := $(wildcard rtl/*.sv)

synth_config_skopelos_ccu := flow/common/config.mk
synth_config_ccu_bank     := flow/ccu_bank/config.mk
synth_config_ccu_drain    := flow/ccu_drain/config.mk

# The top times clk_noc at 1.00 ns, the partitions clk_core at 1.25 ns
synth_args_skopelos_ccu := DESIGN_NAME=skopelos_ccu ABC_CLOCK_PERIOD_IN_PS=1000 \
                           SDC_FILE=$(CURDIR)/flow/common/synth.sdc

# A partition's synthesis stamp holds only the RTL of its own hierarchy, so
# that a change in the top's units leaves the partitions' layouts alone.
SYNTH_COMMON := flow/common/synth.tcl flow/common/config.mk flow/common/ccu_clock_gate.v \
                flow/common/synth.sdc
BANK_RTL     := $(filter rtl/ccu_bank%,$(RTL)) rtl/ccu_clock_gate.sv \
                rtl/ccu_sram_256x128.sv rtl/ccu_sram_32x46.sv
DRAIN_RTL    := $(filter rtl/ccu_drain%,$(RTL)) rtl/ccu_clock_gate.sv rtl/ccu_sram_64x256.sv
STAMP_skopelos_ccu.synth := $(SYNTH_COMMON) $(RTL)
STAMP_ccu_bank.synth     := $(SYNTH_COMMON) $(BANK_RTL) flow/ccu_bank/config.mk
STAMP_ccu_drain.synth    := $(SYNTH_COMMON) $(DRAIN_RTL) flow/ccu_drain/config.mk

$(BUILD)/%/synth.v: $(BUILD)/stamps/%.synth.sha
	mkdir -p $(@D)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/$(synth_config_$*) \
	  WORK_HOME=$(CURDIR)/$(@D)/orfs \
	  PROJECT_DIR=$(CURDIR) \
	  RTL_FILES="$(abspath $(RTL))" \
	  NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  $(synth_args_$*) $(ORFS_ARGS) \
	  $(CURDIR)/$(@D)/orfs/results/asap7/$*/base/1_2_yosys.v
	cp $(@D)/orfs/results/asap7/$*/base/1_2_yosys.v $@
	cp $(@D)/orfs/reports/asap7/$*/base/synth_stat.txt $(@D)/synth_stat.txt

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))

synth: $(addprefix synth-,$(LEVELS))

# ----------------------------------------------------------------------
# Partitions through placement
# ----------------------------------------------------------------------

stage = mkdir -p $(BUILD)/$(1)/logs && \
        LEVEL=$(1) BUILD=$(BUILD) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen $(3) \
        openroad -exit -no_init -log $(BUILD)/$(1)/logs/$(or $(4),$(2)).log \
        $(or $(wildcard flow/$(1)/$(2).tcl),flow/common/$(2).tcl) \
        > /dev/null || { tail -20 $(BUILD)/$(1)/logs/$(or $(4),$(2)).log; exit 1; }

# Inputs of each stage, for its content stamp
define partition_stamps
STAMP_$(1).floorplan := flow/common/floorplan.tcl flow/common/scan.tcl flow/common/kit.tcl flow/$(1)/settings.tcl
STAMP_$(1).macros    := flow/common/macros.tcl flow/common/kit.tcl flow/$(1)/settings.tcl
STAMP_$(1).pins      := flow/common/pins.tcl flow/common/kit.tcl flow/$(1)/settings.tcl
STAMP_$(1).pdn       := flow/common/pdn.tcl flow/common/kit.tcl flow/$(1)/settings.tcl
STAMP_$(1).place     := flow/common/place.tcl flow/common/stitch.tcl flow/common/kit.tcl \
                        flow/$(1)/settings.tcl flow/$(1)/func.sdc
STAMP_$(1).report    := flow/common/report.tcl flow/common/picture.tcl flow/common/kit.tcl \
                        flow/$(1)/settings.tcl flow/$(1)/func.sdc
STAMP_$(1).cts       := flow/common/cts.tcl flow/common/restitch.tcl flow/common/kit.tcl flow/$(1)/settings.tcl flow/$(1)/func.sdc
STAMP_$(1).grt       := flow/common/grt.tcl flow/common/kit.tcl flow/$(1)/settings.tcl flow/$(1)/func.sdc
STAMP_$(1).route     := flow/common/route.tcl flow/common/kit.tcl flow/$(1)/settings.tcl
STAMP_$(1).extract   := flow/common/extract.tcl flow/common/kit.tcl flow/$(1)/settings.tcl
STAMP_$(1).eco       := flow/common/eco.tcl flow/common/geometry.tcl flow/common/eco_hold.tcl flow/common/eco_route.tcl flow/common/vt_libs.tcl flow/common/kit.tcl flow/$(1)/settings.tcl flow/$(1)/func.sdc
STAMP_$(1).final     := flow/common/final.tcl flow/common/vt_libs.tcl flow/common/kit.tcl flow/$(1)/settings.tcl
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_stamps,$(level))))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/synth.v $(BUILD)/stamps/%.floorplan.sha
	$(call stage,$*,floorplan)

$(BUILD)/%/3_macros.odb: $(BUILD)/%/2_floorplan.odb $(BUILD)/stamps/%.macros.sha
	$(call stage,$*,macros)

$(BUILD)/%/4_pins.odb: $(BUILD)/%/3_macros.odb $(BUILD)/stamps/%.pins.sha
	$(call stage,$*,pins)

$(BUILD)/%/5_pdn.odb: $(BUILD)/%/4_pins.odb $(BUILD)/stamps/%.pdn.sha
	$(call stage,$*,pdn)

$(BUILD)/%/6_place.odb: $(BUILD)/%/5_pdn.odb $(BUILD)/stamps/%.place.sha
	$(call stage,$*,place)

# From the clock tree on, slow and fast corners are loaded together
$(BUILD)/%/7_cts.odb: $(BUILD)/%/6_place.odb $(BUILD)/stamps/%.cts.sha
	$(call stage,$*,cts,CORNERS="slow fast")

$(BUILD)/%/8_grt.odb: $(BUILD)/%/7_cts.odb $(BUILD)/stamps/%.grt.sha
	$(call stage,$*,grt,CORNERS="slow fast")

$(BUILD)/%/9_route.odb: $(BUILD)/%/8_grt.odb $(BUILD)/stamps/%.route.sha
	$(call stage,$*,route,CORNERS="slow fast")

# ECO on the routed database: threshold-voltage swaps on extracted
# parasitics, then buffers and a route of their nets where a slew or
# capacitance miss remains
$(BUILD)/%/9_route.spef: $(BUILD)/%/9_route.odb $(BUILD)/stamps/%.extract.sha
	$(call stage,$*,extract)

$(BUILD)/%/9_eco.odb: $(BUILD)/%/9_route.odb $(BUILD)/%/9_route.spef $(BUILD)/stamps/%.eco.sha
	$(call stage,$*,eco,CORNERS="slow fast")

$(foreach level,$(PARTITIONS),$(eval eco-$(level): $(BUILD)/$(level)/9_eco.odb))

$(BUILD)/%/9_final.odb: $(BUILD)/%/9_eco.odb $(BUILD)/stamps/%.final.sha
	$(call stage,$*,final,CORNERS="slow fast")

# GDS from the final DEF, with the platform's layer map in its KLayout
# technology. The technology names the LEFs relative to the DEF's folder.
KIT      := $(FLOW_HOME)/platforms/asap7
# LVT cells, and the SLVT and RVT twins that the ECO may swap in
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L SL R,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach m,fakeram_256x128 fakeram_32x46 fakeram7_64x256,$(KIT)/lef/$(m).lef)
KIT_GDS  := $(foreach vt,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

STAMP_gds := flow/common/def_split.py

$(BUILD)/%/9_final.gds: $(BUILD)/%/9_final.odb $(BUILD)/stamps/gds.sha
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT)/KLayout/asap7.lyt --output $(BUILD)/$*/klayout.lyt \
	  --lef-files $(KIT_LEFS) $(EXTRA_LEFS_$*) --reference-dir $(BUILD)/$*
	$(PYTHON_EXE) flow/common/def_split.py $(BUILD)/$*/9_final.def $(BUILD)/$*/9_final.split.def
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* \
	  -rd in_def=$(BUILD)/$*/9_final.split.def -rd in_files="$(KIT_GDS) $(EXTRA_GDS_$*)" \
	  -rd seal_file="" -rd out_file=$(@:.gds=.new.gds) -rd tech_file=$(BUILD)/$*/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$*/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/gds.log; exit 1; }
	! grep -q '^\[ERROR' $(BUILD)/$*/logs/gds.log
	mv $(@:.gds=.new.gds) $@

$(foreach level,$(PARTITIONS),$(eval gds-$(level): $(BUILD)/$(level)/9_final.gds))

$(BUILD)/%/reports/6_place.rpt: $(BUILD)/%/6_place.odb $(BUILD)/stamps/%.report.sha
	$(call stage,$*,report)
	$(call stage,$*,picture)

$(foreach level,$(PARTITIONS),$(eval place-$(level): $(BUILD)/$(level)/reports/6_place.rpt))
$(foreach level,$(PARTITIONS),$(eval floorplan-$(level): $(BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(PARTITIONS),$(eval macros-$(level): $(BUILD)/$(level)/3_macros.odb))
$(foreach level,$(PARTITIONS),$(eval pins-$(level): $(BUILD)/$(level)/4_pins.odb))
$(foreach level,$(PARTITIONS),$(eval pdn-$(level): $(BUILD)/$(level)/5_pdn.odb))

$(foreach level,$(PARTITIONS),$(eval cts-$(level): $(BUILD)/$(level)/7_cts.odb))
$(foreach level,$(PARTITIONS),$(eval grt-$(level): $(BUILD)/$(level)/8_grt.odb))
$(foreach level,$(PARTITIONS),$(eval route-$(level): $(BUILD)/$(level)/9_route.odb))
$(foreach level,$(PARTITIONS),$(eval final-$(level): $(BUILD)/$(level)/9_final.odb))

place: $(addprefix place-,$(PARTITIONS))

# Static IR drop estimate with the specification's SRAM power
$(addprefix ir-,$(PARTITIONS)): ir-%: $(BUILD)/%/6_place.odb flow/common/ir.tcl
	$(call stage,$*,ir)

# ----------------------------------------------------------------------
# Checks of the placed partitions
# ----------------------------------------------------------------------

# Floorplan and scan targets against the settings
$(addprefix check-,$(PARTITIONS)): check-%: $(BUILD)/%/6_place.odb flow/check/floorplan.tcl
	LEVEL=$* BUILD=$(BUILD) SETTINGS=flow/$*/settings.tcl \
	  openroad -exit -no_init flow/check/floorplan.tcl

# The same check must fail on settings that put the bank's pins east
check-fails: $(BUILD)/ccu_bank/6_place.odb flow/check/floorplan.tcl
	mkdir -p $(BUILD)/flow
	sed 's/^  west M4 {/  east M4 {/' flow/ccu_bank/settings.tcl > $(BUILD)/flow/east_pins.tcl
	! LEVEL=ccu_bank BUILD=$(BUILD) SETTINGS=$(BUILD)/flow/east_pins.tcl \
	  openroad -exit -no_init flow/check/floorplan.tcl > $(BUILD)/flow/east_pins.log 2>&1
	grep -q "FLOORPLAN FAIL" $(BUILD)/flow/east_pins.log
	grep "is on the west edge" $(BUILD)/flow/east_pins.log | head -3

# Constraints and taps of the placed database in every mode and corner
$(addprefix early-,$(PARTITIONS)): early-%: $(BUILD)/%/6_place.odb
	signoff run signoff/$*.toml --early $< --out $(BUILD)/signoff/$*.early

ci-flow: place-ccu_bank check-ccu_bank check-fails early-ccu_bank

.PHONY: synth place ci-flow check-fails \
        $(addprefix synth-,$(LEVELS)) $(addprefix place-,$(PARTITIONS)) \
        $(foreach stage,floorplan macros pins pdn cts grt route eco final gds,$(addprefix $(stage)-,$(PARTITIONS))) \
        $(addprefix check-,$(PARTITIONS)) $(addprefix early-,$(PARTITIONS)) \
        $(addprefix ir-,$(PARTITIONS))
.SECONDARY:
