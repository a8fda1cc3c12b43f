# ---------------------------------------------------------------------------
# 1,200 MHZ GRADE: SOURCES
# ---------------------------------------------------------------------------
# The grade is revision 3's sources with its own patches on top, in a copy
# of its own, with the clock of the grade in its design description. Every
# bench run takes the grade's period.
GRADE_DIR := build/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(ECO_PATCHES) $(wildcard grade/rtl.patch grade/bench.patch)
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_PERIOD_NS := 0.833

.PHONY: grade-src

grade-src: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(GRADE_PATCHES) grade/grade.mk design.json $(shell find $(filter-out design.json,$(DROP_COPIED)) -type f)
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	@cp -r $(DROP_COPIED) $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	@python3 -c 'import json, sys; \
	  prefix = sys.argv[1] + "/"; d = json.load(open(prefix + "design.json")); \
	  d["files"] = [prefix + f for f in d["files"]]; \
	  d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [prefix + f for f in d["bench"]["inc"]]; \
	  d["model"] = prefix + d["model"]; \
	  clock = next(c for c in d["clocks"] if c["port"] == "clk"); \
	  clock["period_ns"] = clock["target_ns"] = float(sys.argv[3]); \
	  d["bench"]["plusargs"] = [run + " +period_ns=" + sys.argv[3] for run in d["bench"]["plusargs"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(GRADE_SRC) $@ $(GRADE_PERIOD_NS)

# ---------------------------------------------------------------------------
# PATH CLASSES
# ---------------------------------------------------------------------------
# Worst slack, failing endpoints and the worst path's shape by class of path
# at one stage (PATH_CLASSES_STAGE), for any level.
PATH_CLASSES_STAGE ?= 3_4_detail

.PHONY: path-classes

path-classes: $(FLOW_DIR)/$(PATH_CLASSES_STAGE).odb
	@PATH_CLASSES_STAGE=$(PATH_CLASSES_STAGE) $(call PNR_STAGE,flow/path_classes.tcl) \
	  > $(FLOW_DIR)/path_classes_$(PATH_CLASSES_STAGE).log 2>&1 || { tail -20 $(FLOW_DIR)/path_classes_$(PATH_CLASSES_STAGE).log; exit 1; }
	@cat $(FLOW_DIR)/reports/$(PATH_CLASSES_STAGE)_classes.txt

# ---------------------------------------------------------------------------
# LEAKAGE BY THRESHOLD
# ---------------------------------------------------------------------------
# Cells and Liberty leakage at TT by flavour on a level's final layout.
VT_LEAKAGE_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(firstword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))))

.PHONY: vt-leakage

vt-leakage: $(FLOW_DIR)/6_final.odb flow/vt_leakage.py
	@mkdir -p $(FLOW_DIR)/reports
	@python3 -B flow/vt_leakage.py --def $(FLOW_DIR)/6_final.def --liberty $(VT_LEAKAGE_LIBERTY) \
	  > $(FLOW_DIR)/reports/vt_leakage.txt || { cat $(FLOW_DIR)/reports/vt_leakage.txt; exit 1; }
	@cat $(FLOW_DIR)/reports/vt_leakage.txt
