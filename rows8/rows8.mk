# Eight-row derivative: patched copies of the reference model and testbench

.PHONY: rows8-sources

ROWS8_SOURCE_DIR = build/rows8
ROWS8_PARTS = model tb

# A copy is made afresh when its patch or a file of its source changes. With
# --fuzz=0 a hunk whose context no longer matches exactly fails the build,
# and so does a hunk that applies at another line.
define rows8_copy
$(ROWS8_SOURCE_DIR)/$(1)/.patched: rows8/$(1).patch $(wildcard $(1)/*)
	@rm -rf $(ROWS8_SOURCE_DIR)/$(1) && mkdir -p $(ROWS8_SOURCE_DIR)/$(1)
	@cp -p $(1)/* $(ROWS8_SOURCE_DIR)/$(1)/
	@patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ROWS8_SOURCE_DIR) -i $(CURDIR)/rows8/$(1).patch \
	    > $(ROWS8_SOURCE_DIR)/$(1).patch.log 2>&1 \
	    || { cat $(ROWS8_SOURCE_DIR)/$(1).patch.log; echo "rows8: rows8/$(1).patch does not apply to $(1)/"; exit 1; }
	@! grep -q "offset\|fuzz" $(ROWS8_SOURCE_DIR)/$(1).patch.log \
	    || { cat $(ROWS8_SOURCE_DIR)/$(1).patch.log; echo "rows8: rows8/$(1).patch applies only with an offset or fuzz"; exit 1; }
	@touch $$@
	@echo "rows8: $(ROWS8_SOURCE_DIR)/$(1) patched"
endef

$(foreach part,$(ROWS8_PARTS),$(eval $(call rows8_copy,$(part))))

rows8-sources: $(foreach part,$(ROWS8_PARTS),$(ROWS8_SOURCE_DIR)/$(part)/.patched)
