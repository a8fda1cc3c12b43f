# ---------------------------------------------------------------------------
# DERIVATIVE WITH 64 BRICKS A LANE: SOURCES
# ---------------------------------------------------------------------------
# The derivative is revision 4's sources with its own patches on top, in a
# copy of its own: a 64-entry brick table in two SRAMs a lane, payload banks
# of 128 words and its ID. It runs at the base clock on an outline of its own.
X2_DIR := build/x2
X2_SRC := $(X2_DIR)/src
X2_PATCHES := $(LP_PATCHES) $(wildcard x2/rtl.patch x2/bench.patch)
X2_DESIGN := $(X2_DIR)/design.json

.PHONY: x2-src

x2-src: $(X2_DESIGN)

$(X2_DESIGN): $(X2_PATCHES) x2/x2.mk design.json $(shell find $(filter-out design.json,$(DROP_COPIED)) -type f)
	@rm -rf $(X2_SRC)
	@mkdir -p $(X2_SRC)
	@cp -r $(DROP_COPIED) $(X2_SRC)/
	@for patch in $(X2_PATCHES); do patch -s -p1 -d $(X2_SRC) < $$patch || exit 1; done
	@python3 -c 'import json, sys; \
	  prefix = sys.argv[1] + "/"; d = json.load(open(prefix + "design.json")); \
	  d["files"] = [prefix + f for f in d["files"]]; \
	  d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [prefix + f for f in d["bench"]["inc"]]; \
	  d["model"] = prefix + d["model"]; \
	  d["macros"] = ["fakeram_32x46", "fakeregfile_128x64", "fakeregfile_64x64"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(X2_SRC) $@

