# ---------------------------------------------------------------------------
# REVISION 4: SOURCES
# ---------------------------------------------------------------------------
# Revision 4 is revision 3's sources with its own patches on top, in a copy
# of its own: gated SRAM clocks, a four-flop core reset synchronizer and its
# ID. It runs at the base clock.
LP_DIR := build/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(ECO_PATCHES) $(wildcard lp/rtl.patch lp/bench.patch)
LP_DESIGN := $(LP_DIR)/design.json

.PHONY: lp-src

lp-src: $(LP_DESIGN)

$(LP_DESIGN): $(LP_PATCHES) lp/lp.mk design.json $(shell find $(filter-out design.json,$(DROP_COPIED)) -type f)
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp -r $(DROP_COPIED) $(LP_SRC)/
	@for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; done
	@python3 -c 'import json, sys; \
	  prefix = sys.argv[1] + "/"; d = json.load(open(prefix + "design.json")); \
	  d["files"] = [prefix + f for f in d["files"]]; \
	  d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [prefix + f for f in d["bench"]["inc"]]; \
	  d["model"] = prefix + d["model"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(LP_SRC) $@
