# =============================================================================
# router_check.mk    detailed router's markers on a routed database
# =============================================================================

SHELL            := /bin/bash
BUILD            ?= build
OPENROAD         ?= openroad
PYTHON           ?= python3
ROUTER_CHECK_ODB ?= $(BUILD)/flow/6_final.odb
ROUTER_CHECK_OUT ?= $(BUILD)/router_check/$(basename $(notdir $(ROUTER_CHECK_ODB)))
ROUTER_CHECK_BAD := $(ROUTER_CHECK_OUT)/bad

.PHONY: router-check router-markers router-check-bad

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# The router's first pass on four threads takes about 15 minutes on the
# final database. The database is read and never written.
router-check:
	@test -f $(ROUTER_CHECK_ODB) || { echo "ROUTER CHECK: no database $(ROUTER_CHECK_ODB)"; exit 1; }
	mkdir -p $(ROUTER_CHECK_OUT)
	ROUTER_CHECK_ODB=$(ROUTER_CHECK_ODB) ROUTER_CHECK_OUT=$(ROUTER_CHECK_OUT) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 4 -log $(ROUTER_CHECK_OUT)/router_check.log \
	  scripts/router_check.tcl > $(ROUTER_CHECK_OUT)/router_check.out 2>&1 \
	  || { tail -5 $(ROUTER_CHECK_OUT)/router_check.out; echo "ROUTER CHECK: the router session failed"; exit 1; }
	$(MAKE) --no-print-directory router-markers

router-markers:
	$(PYTHON) scripts/router_markers.py $(ROUTER_CHECK_OUT) | tee $(ROUTER_CHECK_OUT)/router_markers.txt; \
	  exit $${PIPESTATUS[0]}

# -----------------------------------------------------------------------------
# Damaged copies
# -----------------------------------------------------------------------------

# Four copies of a finished check: a garbled marker line, a report emptied
# while the router still counts its markers, no report, and a log that ends
# before the shapes were listed. Each must fail with its own reason, whatever
# the number of markers in the original.
router-check-bad:
	@test -f $(ROUTER_CHECK_OUT)/markers.rpt || { echo "router-check-bad: run make router-check first"; exit 1; }
	@rm -rf $(ROUTER_CHECK_BAD); \
	for case in garbled emptied missing unfinished; do \
	  mkdir -p $(ROUTER_CHECK_BAD)/$$case; \
	  cp $(ROUTER_CHECK_OUT)/markers.rpt $(ROUTER_CHECK_OUT)/shapes.txt $(ROUTER_CHECK_OUT)/router_check.log \
	    $(ROUTER_CHECK_BAD)/$$case; \
	done; \
	echo "violation type: Metal Spacing" >> $(ROUTER_CHECK_BAD)/garbled/markers.rpt; \
	echo "	bbox = (1.0, 2.0) on Layer Metal1" >> $(ROUTER_CHECK_BAD)/garbled/markers.rpt; \
	count=$$(grep -c '^violation type:' $(ROUTER_CHECK_OUT)/markers.rpt); \
	: > $(ROUTER_CHECK_BAD)/emptied/markers.rpt; \
	sed -i -E "s/(Number of violations = )[0-9]+/\1$$((count > 0 ? count : 1))/" $(ROUTER_CHECK_BAD)/emptied/router_check.log; \
	rm $(ROUTER_CHECK_BAD)/missing/markers.rpt; \
	sed -i '/^ROUTER CHECK: [0-9]* markers in/d' $(ROUTER_CHECK_BAD)/unfinished/router_check.log; \
	status=0; \
	for entry in "garbled:cannot read the marker" "emptied:the router counted" "missing:no marker report" \
	             "unfinished:the check did not finish"; do \
	  case=$${entry%%:*}; reason=$${entry#*:}; \
	  result=$$($(PYTHON) scripts/router_markers.py $(ROUTER_CHECK_BAD)/$$case 2>&1); code=$$?; \
	  verdict=$$(echo "$$result" | tail -1); \
	  echo "$$case: exit $$code, $$verdict"; \
	  if [ $$code -eq 0 ] || [[ "$$verdict" != "ROUTER MARKERS FAIL: "*"$$reason"* ]]; then \
	    echo "router-check-bad: the $$case copy was not rejected for its damage"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "router-check-bad: every damaged copy is rejected"; fi; \
	exit $$status
