# ---------------------------------------------------------------------------
# 1,333 MHZ GRADE OF REVISION 4: SOURCES
# ---------------------------------------------------------------------------
# The grade is revision 4's sources with its own patches on top, in a copy of
# its own, with the clock of the grade in its design description. Every
# bench run takes the grade's period. The patches apply in the order listed:
# the RTL (speed grade field and any pipeline change), the synchronizers,
# then the bench.
G1333_DIR := build/grade1333
G1333_SRC := $(G1333_DIR)/src
G1333_PATCHES := $(LP_PATCHES) $(wildcard grade1333/rtl.patch grade1333/sync.patch grade1333/bench.patch)
G1333_DESIGN := $(G1333_DIR)/design.json
G1333_PERIOD_NS := 0.750

.PHONY: grade1333-src

grade1333-src: $(G1333_DESIGN)

$(G1333_DESIGN): $(G1333_PATCHES) grade1333/grade1333.mk design.json $(shell find $(filter-out design.json,$(DROP_COPIED)) -type f)
	@rm -rf $(G1333_SRC)
	@mkdir -p $(G1333_SRC)
	@cp -r $(DROP_COPIED) $(G1333_SRC)/
	@for patch in $(G1333_PATCHES); do patch -s -p1 -d $(G1333_SRC) < $$patch || exit 1; done
	@python3 -c 'import json, sys; \
	  prefix = sys.argv[1] + "/"; d = json.load(open(prefix + "design.json")); \
	  d["files"] = [prefix + f for f in d["files"]]; \
	  d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [prefix + f for f in d["bench"]["inc"]]; \
	  d["model"] = prefix + d["model"]; \
	  clock = next(c for c in d["clocks"] if c["port"] == "clk"); \
	  clock["period_ns"] = clock["target_ns"] = float(sys.argv[3]); \
	  d["bench"]["plusargs"] = [run + " +period_ns=" + sys.argv[3] for run in d["bench"]["plusargs"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(G1333_SRC) $@ $(G1333_PERIOD_NS)
