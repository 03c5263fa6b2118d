# Patched copies of a source folder, shared by revisions A1 and B1 (eco/)
# and the eight-row derivative (rows8/)
#
# $(call patched_copy,TAG,DIR,PART) makes DIR/PART/.patched: a copy of the
# folder PART/ with TAG/PART.patch applied. A copy is made afresh when its
# patch or a file of its source changes. With --fuzz=0 a hunk whose context
# no longer matches exactly fails the build, and so does a hunk that applies
# at another line.
define patched_copy
$(2)/$(3)/.patched: $(1)/$(3).patch $(wildcard $(3)/*)
	@rm -rf $(2)/$(3) && mkdir -p $(2)/$(3)
	@cp -p $(3)/* $(2)/$(3)/
	@patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(2) -i $(CURDIR)/$(1)/$(3).patch \
	    > $(2)/$(3).patch.log 2>&1 \
	    || { cat $(2)/$(3).patch.log; echo "$(1): $(1)/$(3).patch does not apply to $(3)/"; exit 1; }
	@! grep -q "offset\|fuzz" $(2)/$(3).patch.log \
	    || { cat $(2)/$(3).patch.log; echo "$(1): $(1)/$(3).patch applies only with an offset or fuzz"; exit 1; }
	@touch $$@
	@echo "$(1): $(2)/$(3) patched"
endef
