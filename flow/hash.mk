# ==========================================================================
# hash.mk : content stamps of stage inputs
# ==========================================================================
# A stage depends on the stamps of its inputs rather than on the files, and
# a stamp is rewritten only when the file's content changes. A touched file
# or a fresh checkout with new dates then rebuilds nothing.

HASH_DIR ?= $(BUILD_DIR)/hash
hashed    = $(addprefix $(HASH_DIR)/,$(addsuffix .md5,$(1)))

$(HASH_DIR)/%.md5: % content_check
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

content_check:

.PHONY: content_check
