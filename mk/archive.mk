# ======================================================================
# archive.mk               Build folder archive and restore
# ======================================================================

# A layout run can outlast its machine. The archive of a level holds its
# content stamps and the common ones, its synthesis, its latest stage
# with every file of that stage, its views for the top, its reports and
# logs, all with their dates. Restored into an empty build folder, make
# redoes only the stages whose inputs changed since. A partition's
# earlier stages are left out for size, being made by pattern rules,
# which make leaves unmade while a later stage is newer than their
# inputs. The top's stages are explicit targets, which make would build
# again, so the top's archive holds every stage. Sign-off folders are
# left out.
ARCHIVE_DIR    ?= runs/build
RUN            ?=
ARCHIVE_LEVELS ?= $(LEVELS)

# A stage output that is missing is not made again while the stages
# after it are newer than its inputs
.SECONDARY:

archive_empty :=
archive_space := $(archive_empty) $(archive_empty)
level_stamps  = ^($(subst $(archive_space),|,$(strip $(LEVELS))))\.

archive_files = cd $(BUILD) && { \
  ls stamps/$(1).*.sha; \
  ls stamps | grep -vE '$(level_stamps)' | sed 's|^|stamps/|'; \
  latest=$$(ls -t $(1)/[0-9]_*.odb 2>/dev/null | head -1); \
  ls -d $(1)/synth.v $(1)/synth_stat.txt $(1)/logs $(1)/reports $(1)/*.lyt \
        $(TOP)/views/$(1).lef $(TOP)/views/$(1)_*.lib $(if $(filter $(TOP),$(1)),$(1)/[0-9]_*,$${latest%.odb}.*) \
        2>/dev/null || true; }

archive: $(addprefix archive-,$(ARCHIVE_LEVELS))

$(addprefix archive-,$(LEVELS)): archive-%:
	@test -n "$(RUN)" || { echo "archive: give RUN, the run's name"; exit 1; }
	@test -d $(BUILD)/stamps -a -d $(BUILD)/$* || { echo "archive: $(BUILD)/stamps or $(BUILD)/$* is missing"; exit 1; }
	@mkdir -p $(ARCHIVE_DIR)/$(RUN)
	@$(call archive_files,$*) > $(abspath $(ARCHIVE_DIR)/$(RUN))/$*.list
	XZ_OPT="-9 -T$(THREADS)" tar -C $(BUILD) --sort=name --owner=0 --group=0 --numeric-owner \
	  -cJf $(ARCHIVE_DIR)/$(RUN)/$*.tar.xz -T $(abspath $(ARCHIVE_DIR)/$(RUN))/$*.list
	@rm $(ARCHIVE_DIR)/$(RUN)/$*.list
	@tar -tvJf $(ARCHIVE_DIR)/$(RUN)/$*.tar.xz | awk '$$6 ~ /\.(odb|gds|spef|v|lib)$$/ {print "  " $$3, $$4, $$5, $$6}'
	@ls -l $(ARCHIVE_DIR)/$(RUN)/$*.tar.xz

# The build folder must hold no stamps, so that no newer stage is mixed
# with the archive's
restore:
	@test -n "$(RUN)" || { echo "restore: give RUN, the run's name"; exit 1; }
	@ls $(ARCHIVE_DIR)/$(RUN)/*.tar.xz > /dev/null || { echo "restore: no archive in $(ARCHIVE_DIR)/$(RUN)"; exit 1; }
	@test ! -d $(BUILD)/stamps || { echo "restore: $(BUILD)/stamps exists, restore needs an empty build folder"; exit 1; }
	@mkdir -p $(BUILD)/
	for archive in $(ARCHIVE_DIR)/$(RUN)/*.tar.xz; do tar -C $(BUILD)/ -xJf $$archive || exit 1; done
	@echo "restore: $(ARCHIVE_DIR)/$(RUN) unpacked into $(BUILD)"

.PHONY: archive restore $(addprefix archive-,$(LEVELS))
