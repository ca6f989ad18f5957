# ======================================================================
# scan.mk                  Scan shift simulation of partitions and top
# ======================================================================

# Stage whose databases give the netlists, 6_place before the clock tree
DB           ?= 9_final
NETCHECK     := $(BUILD)/netcheck/$(DB)
SCAN_DIR     := $(NETCHECK)/scan_shift
SCAN_TB      := flow/check/scan_shift_tb.sv
SCAN_TOP_TB  := flow/check/scan_shift_top_tb.sv
SCAN_MODELS  := $(sort $(wildcard tb/models/*.v))

# ----------------------------------------------------------------------
# Netlists from the databases
# ----------------------------------------------------------------------

# Every tool must be on PATH, or the run fails: prefix, tools
netcheck_tools = for tool in $(2); do \
                   command -v $$tool > /dev/null || { echo "$(1) FAIL: $$tool is not on PATH"; exit 1; }; \
                 done

# The database is an input here, never a prerequisite, so that a check
# never starts a stage of the flow. A missing one fails: prefix, levels
netcheck_databases = for level in $(2); do \
                       test -f $(BUILD)/$$level/$(DB).odb || \
                       { echo "$(1) FAIL: $(BUILD)/$$level/$(DB).odb is missing"; exit 1; }; \
                     done

# Netlist, cell models and chain table: prefix, level, folder, settings
netcheck_prepare = mkdir -p $(3) && \
                   LEVEL=$(2) OUT=$(3) BUILD=$(BUILD) DB=$(DB) $(4) \
                   openroad -exit -no_init -threads 1 -log $(3)/prepare.log flow/check/scan_shift.tcl > /dev/null || \
                   { tail -20 $(3)/prepare.log; echo "$(1) FAIL: netlist of $(2) not written"; exit 1; }

# The levels' cell models, each module once: output, inputs
netcheck_cells = awk 'FNR == 1 && NR > 1 { keep = 0 } \
                      /^module / { name = $$2; sub(/[;(].*/, "", name); keep = !seen[name]++ } \
                      NR == 1 || keep' $(2) > $(1)

# Partition netlists for a top run, then the top, which reads the
# partitions' chain tables: prefix, folder, settings of the partitions,
# settings of the top
netcheck_hierarchy = $(call netcheck_prepare,$(1),ccu_bank,$(2)/ccu_bank,$(3)) && \
                     $(call netcheck_prepare,$(1),ccu_drain,$(2)/ccu_drain,$(3)) && \
                     $(call netcheck_prepare,$(1),skopelos_ccu,$(2)/skopelos_ccu,$(4) \
                       PARTITION_CHAINS="ccu_bank $(2)/ccu_bank/chains.txt ccu_drain $(2)/ccu_drain/chains.txt") && \
                     $(call netcheck_cells,$(2)/cells.v,$(2)/skopelos_ccu/cells.v $(2)/ccu_bank/cells.v $(2)/ccu_drain/cells.v)

NETCHECK_NETLISTS = $(1)/skopelos_ccu/netlist.v $(1)/ccu_bank/netlist.v $(1)/ccu_drain/netlist.v

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# Two chains per partition, lengths and parities from the chain table
scan_simulate = test "$$(wc -l < $(2)/chains.txt)" -eq 2 || \
                { echo "SCAN FAIL: $(1) needs exactly two chains"; exit 1; }; \
                set -- $$(cut -d' ' -f2,3 $(2)/chains.txt); \
                iverilog -g2012 -DSCAN_DUT=$(1) -s scan_shift_tb \
                  -P scan_shift_tb.LENGTH0=$$1 -P scan_shift_tb.INVERT0=$$2 \
                  -P scan_shift_tb.LENGTH1=$$3 -P scan_shift_tb.INVERT1=$$4 \
                  -o $(2)/shift.vvp $(SCAN_TB) $(2)/cells.v $(2)/netlist.v $(SCAN_MODELS) \
                  > $(2)/compile.log 2>&1 || \
                { tail -20 $(2)/compile.log; echo "SCAN FAIL: $(1) does not compile"; exit 1; }; \
                start=$$(date +%s); \
                vvp -n $(2)/shift.vvp > $(2)/shift.log 2>&1; \
                status=$$?; \
                grep "^SCAN" $(2)/shift.log; \
                echo "$(1): simulated in $$(( $$(date +%s) - start )) s"

$(addprefix scan-shift-,$(PARTITIONS)): scan-shift-%:
	@$(call netcheck_tools,SCAN,openroad iverilog vvp)
	@$(call netcheck_databases,SCAN,$*)
	@$(call netcheck_prepare,SCAN,$*,$(SCAN_DIR)/$*)
	@$(call scan_simulate,$*,$(SCAN_DIR)/$*); \
	  test $$status -eq 0 && test "$$(grep -c '^SCAN PASS' $(SCAN_DIR)/$*/shift.log)" -eq 2

# Chain 0 of a bank cut in the middle must fail and chain 1 still pass
scan-shift-fails:
	@$(call netcheck_tools,SCAN,openroad iverilog vvp)
	@$(call netcheck_databases,SCAN,ccu_bank)
	@$(call netcheck_prepare,SCAN,ccu_bank,$(SCAN_DIR)/cut,CUT=0)
	@grep "^Cut:" $(SCAN_DIR)/cut/prepare.log
	@$(call scan_simulate,ccu_bank,$(SCAN_DIR)/cut); \
	  test $$status -ne 0 && \
	  grep -q '^SCAN FAIL chain 0 ' $(SCAN_DIR)/cut/shift.log && \
	  grep -q '^SCAN PASS chain 1 ' $(SCAN_DIR)/cut/shift.log && \
	  echo "scan-shift-fails: the cut chain fails as it must"

# ----------------------------------------------------------------------
# Top, through the partitions' own netlists
# ----------------------------------------------------------------------

SCAN_TOP_CHAINS := 16

# Sixteen chains from the top's chain table, which counts each partition
# chain by the length and parity traced in its own database: folder,
# plusargs
scan_top_simulate = test "$$(grep -cE '^[0-9]+ [0-9]+ [01]$$' $(1)/skopelos_ccu/chains.txt)" -eq $(SCAN_TOP_CHAINS) || \
                    { echo "SCAN FAIL: the top's chain table does not hold $(SCAN_TOP_CHAINS) chains"; exit 1; }; \
                    grep "^Chain" $(1)/skopelos_ccu/prepare.log; \
                    iverilog -g2012 -s scan_shift_top_tb -P scan_shift_top_tb.CHAINS=$(SCAN_TOP_CHAINS) \
                      -o $(1)/shift.vvp $(SCAN_TOP_TB) $(1)/cells.v $(call NETCHECK_NETLISTS,$(1)) $(SCAN_MODELS) \
                      > $(1)/compile.log 2>&1 || \
                    { tail -20 $(1)/compile.log; echo "SCAN FAIL: the top does not compile"; exit 1; }; \
                    start=$$(date +%s); \
                    vvp -n $(1)/shift.vvp +chains=$(1)/skopelos_ccu/chains.txt $(2) > $(1)/shift.log 2>&1; \
                    status=$$?; \
                    grep "^SCAN" $(1)/shift.log; \
                    echo "skopelos_ccu: simulated in $$(( $$(date +%s) - start )) s, log $(1)/shift.log"

scan-shift-skopelos_ccu:
	@$(call netcheck_tools,SCAN,openroad iverilog vvp awk)
	@$(call netcheck_databases,SCAN,ccu_bank ccu_drain skopelos_ccu)
	@$(call netcheck_hierarchy,SCAN,$(SCAN_DIR)/top)
	@$(call scan_top_simulate,$(SCAN_DIR)/top); \
	  test $$status -eq 0 && test "$$(grep -c '^SCAN PASS' $(SCAN_DIR)/top/shift.log)" -eq $(SCAN_TOP_CHAINS)

# Chain 13, of clk_noc top flops, cut in the middle must fail and the
# other fifteen still pass
scan-shift-top-fails:
	@$(call netcheck_tools,SCAN,openroad iverilog vvp awk)
	@$(call netcheck_databases,SCAN,ccu_bank ccu_drain skopelos_ccu)
	@$(call netcheck_hierarchy,SCAN,$(SCAN_DIR)/top_cut,,CUT=13)
	@grep "^Cut:" $(SCAN_DIR)/top_cut/skopelos_ccu/prepare.log
	@$(call scan_top_simulate,$(SCAN_DIR)/top_cut); \
	  test $$status -ne 0 && \
	  grep -q '^SCAN FAIL chain 13 ' $(SCAN_DIR)/top_cut/shift.log && \
	  test "$$(grep -c '^SCAN PASS' $(SCAN_DIR)/top_cut/shift.log)" -eq $$(( $(SCAN_TOP_CHAINS) - 1 )) && \
	  echo "scan-shift-top-fails: the cut chain fails as it must"

# rst_noc_n pulled low for one edge during the shift must stop the run
scan-shift-top-reset-fails:
	@$(call netcheck_tools,SCAN,openroad iverilog vvp awk)
	@$(call netcheck_databases,SCAN,ccu_bank ccu_drain skopelos_ccu)
	@$(call netcheck_hierarchy,SCAN,$(SCAN_DIR)/top_reset)
	@$(call scan_top_simulate,$(SCAN_DIR)/top_reset,+drop_reset_noc); \
	  test $$status -ne 0 && \
	  grep -q 'SCAN FAIL: rst_noc_n ' $(SCAN_DIR)/top_reset/shift.log && \
	  ! grep -q '^SCAN PASS' $(SCAN_DIR)/top_reset/shift.log && \
	  echo "scan-shift-top-reset-fails: the dropped reset stops the run as it must"

.PHONY: $(addprefix scan-shift-,$(PARTITIONS)) scan-shift-fails scan-shift-skopelos_ccu scan-shift-top-fails \
        scan-shift-top-reset-fails
