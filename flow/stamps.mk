# content stamps: a stamp changes only when the content of its files does, so a fresh checkout rebuilds nothing new.
# A stage whose result also depends on a setting from the environment names it in STAMP_VALUES; an empty one
# leaves the stamp as the files alone give it. Each make writes its own temporary file, so that two makes that
# share a build folder never take each other's.
FORCE:
$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@{ cat $(STAMP_FILES_$*); $(if $(STAMP_VALUES_$*),echo '$(STAMP_VALUES_$*)';) } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
