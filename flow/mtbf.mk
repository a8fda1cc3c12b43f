# SYNCHRONIZER MTBF AND DECAP CAPACITANCE
# Circuit simulation of the kit's transistor netlists, outside CI. The sweeps
# take about 15 minutes on four threads. The depths of every synchronizer are
# read from the level's RTL.
MTBF_DIR := $(LEVEL_BUILD)/mtbf
MTBF_THREADS ?= 4

.PHONY: mtbf mtbf-bad decap-cap

mtbf: $(DESIGN_JSON)
	@mkdir -p $(MTBF_DIR)
	@python3 -B flow/mtbf.py --build $(MTBF_DIR) --design $(DESIGN_JSON) --threads $(MTBF_THREADS) \
	  > $(MTBF_DIR)/mtbf.log 2>&1 \
	  || { tail -20 $(MTBF_DIR)/mtbf.log; echo "FAIL mtbf, see $(MTBF_DIR)/mtbf.log"; exit 1; }
	@grep -E "^(PASS|FAIL) " $(MTBF_DIR)/mtbf_report.txt
	@echo "PASS mtbf: every synchronizer meets the bar"

$(MTBF_DIR)/fits.json:
	@$(MAKE) --no-print-directory mtbf

# The bad input stretches the fitted tau 25 times, which must fail the ring
# reset synchronizer, a line that passes by far on the measured tau.
mtbf-bad: $(MTBF_DIR)/fits.json $(DESIGN_JSON)
	@mkdir -p $(MTBF_DIR)/bad
	@if python3 -B flow/mtbf.py --build $(MTBF_DIR)/bad --design $(DESIGN_JSON) --fits $(MTBF_DIR)/fits.json \
	  --tau-scale 25 > $(MTBF_DIR)/bad/mtbf.log 2>&1; then tail -5 $(MTBF_DIR)/bad/mtbf.log; \
	  echo "FAIL mtbf-bad: the check passed with tau stretched 25 times"; exit 1; fi
	@grep -m2 "^FAIL u_ring_rst_sync" $(MTBF_DIR)/bad/mtbf_report.txt \
	  || { tail -10 $(MTBF_DIR)/bad/mtbf.log; echo "FAIL mtbf-bad: the ring reset synchronizer passed"; exit 1; }
	@echo "PASS mtbf-bad: the check failed on the stretched tau, as it must"

decap-cap:
	@mkdir -p $(MTBF_DIR)
	@python3 -B flow/mtbf.py --decap --build $(MTBF_DIR) --threads $(MTBF_THREADS) > $(MTBF_DIR)/decap.log 2>&1 \
	  || { tail -20 $(MTBF_DIR)/decap.log; echo "FAIL decap-cap, see $(MTBF_DIR)/decap.log"; exit 1; }
	@cat $(MTBF_DIR)/decap_report.txt
