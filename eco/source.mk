# The release 1.1 sources: a copy of the frozen RTL and bench with every
# patch of eco/ applied in name order. A patch that does not apply exactly
# (a reject or any fuzz) stops the build.
ECO_DIR ?= $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(shell find rtl tb -type f) eco/source.mk
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -F 0 -N -s -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  echo "applied $$patch"; done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "rejects in $(ECO_SRC)"; exit 1; fi
	@printf '%s\n' $(ECO_PATCHES) > $@
