# content stamps: a stamp changes only when the content of its files does, so a fresh checkout rebuilds nothing new
FORCE:
$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@cat $(STAMP_FILES_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
