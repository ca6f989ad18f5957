# ======================================================================
# archive.mk               Build folder archive and restore
# ======================================================================

# A layout run can outlast its machine. The archive holds the content
# stamps and, for each level, its synthesis, its latest stage with every
# file of that stage, views, reports and logs, all with their dates.
# Restored into an empty build folder, make redoes only the stages whose
# inputs changed since. Earlier stages' databases and sign-off folders
# are left out for size.
ARCHIVE_DIR ?= runs/build
RUN         ?=
ARCHIVE     ?= $(ARCHIVE_DIR)/$(RUN).tar.xz

# A stage output that is missing is not made again while the stages
# after it are newer than its inputs
.SECONDARY:

archive_files = cd $(BUILD) && { \
  echo stamps; \
  for level in $(LEVELS); do \
    test -d $$level || continue; \
    latest=$$(ls -t $$level/[0-9]_*.odb 2>/dev/null | head -1); \
    ls -d $$level/synth.v $$level/synth_stat.txt $$level/logs $$level/reports $$level/views $$level/*.lyt \
          $${latest%.odb}.* 2>/dev/null || true; \
  done; }

archive:
	@test -n "$(RUN)" || { echo "archive: give RUN, the run's name"; exit 1; }
	@test -d $(BUILD)/stamps || { echo "archive: $(BUILD)/stamps is missing"; exit 1; }
	@mkdir -p $(ARCHIVE_DIR)
	@$(archive_files) > $(abspath $(ARCHIVE)).list
	XZ_OPT="-6 -T$(THREADS)" tar -C $(BUILD) --sort=name --owner=0 --group=0 --numeric-owner \
	  -cJf $(ARCHIVE) -T $(abspath $(ARCHIVE)).list
	@rm $(ARCHIVE).list
	@tar -tvJf $(ARCHIVE) | grep -v '/$$' | awk '{print $$3, $$6}' | grep -E '\.(odb|gds|spef|v)$$'
	@ls -l $(ARCHIVE)

# The build folder must hold no stamps, so that no newer stage is mixed
# with the archive's
restore:
	@test -f "$(ARCHIVE)" || { echo "restore: archive '$(ARCHIVE)' is missing"; exit 1; }
	@test ! -d $(BUILD)/stamps || { echo "restore: $(BUILD)/stamps exists, restore needs an empty build folder"; exit 1; }
	@mkdir -p $(BUILD)/
	tar -C $(BUILD)/ -xJf $(ARCHIVE)
	@echo "restore: $(ARCHIVE) unpacked into $(BUILD)"

.PHONY: archive restore
