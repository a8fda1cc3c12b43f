# ---------------------------------------------------------------------------
# FINAL RTL DROP: SOURCES
# ---------------------------------------------------------------------------
# The drop's RTL, model and tests are patches that a fresh copy of the
# committed sources takes, so the base never changes and no copy is patched
# twice. Paths in the copy's design.json are rewritten to the copy.
DROP_DIR := build/drop
DROP_SRC := $(DROP_DIR)/src
DROP_PATCHES := $(wildcard eco/drop/rtl.patch eco/drop/bench.patch)
DROP_DESIGN := $(DROP_DIR)/design.json
DROP_COPIED := rtl models tb tests design.json

.PHONY: drop-src

drop-src: $(DROP_DESIGN)

$(DROP_DESIGN): $(DROP_PATCHES) design.json $(shell find $(filter-out design.json,$(DROP_COPIED)) -type f)
	@rm -rf $(DROP_SRC)
	@mkdir -p $(DROP_SRC)
	@cp -r $(DROP_COPIED) $(DROP_SRC)/
	@for patch in $(DROP_PATCHES); do patch -s -p1 -d $(DROP_SRC) < $$patch || exit 1; done
	@python3 -c 'import json, sys; \
	  prefix = sys.argv[1] + "/"; d = json.load(open(prefix + "design.json")); \
	  d["files"] = [prefix + f for f in d["files"]]; \
	  d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [prefix + f for f in d["bench"]["inc"]]; \
	  d["model"] = prefix + d["model"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(DROP_SRC) $@
