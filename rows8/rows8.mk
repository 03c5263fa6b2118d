# Eight-row derivative: patched copies of the reference model and testbench

.PHONY: rows8-sources

ROWS8_SOURCE_DIR = build/rows8
ROWS8_PARTS = model tb

$(foreach part,$(ROWS8_PARTS),$(eval $(call patched_copy,rows8,$(ROWS8_SOURCE_DIR),$(part))))

rows8-sources: $(foreach part,$(ROWS8_PARTS),$(ROWS8_SOURCE_DIR)/$(part)/.patched)
