# Spare cell map and check

# The level's database, the output folder, and the bound on the Manhattan distance from any
# standard cell to the nearest spare of each kind (um)
SPARE_MAP_ODB ?=
SPARE_MAP_OUT ?=
SPARE_MAP_BOUND_UM ?= 25
# Spares that an ECO has joined to the logic, one name a line: they must be joined, and the
# distances are measured to the other spares only.
SPARE_MAP_USED ?=
spare_map = openroad -python -no_splash -threads 1 -exit $(FLOW_ROOT)/flow/scripts/spare_map.py
spare_map_settings = [ -n "$(SPARE_MAP_ODB)" ] || { echo "$@: SPARE_MAP_ODB is empty"; exit 1; }; \
	[ -n "$(SPARE_MAP_OUT)" ] || { echo "$@: SPARE_MAP_OUT is empty"; exit 1; }; \
	[ -f "$(SPARE_MAP_ODB)" ] || { echo "$@: no database $(SPARE_MAP_ODB)"; exit 1; }; \
	mkdir -p $(SPARE_MAP_OUT)

.PHONY: spare-map spare-map-bad spare-pictures
spare-map spare-map-bad spare-pictures: SHELL := /bin/bash

spare-map:
	@$(spare_map_settings)
	$(spare_map) check $(SPARE_MAP_ODB) --list $(SPARE_MAP_OUT)/spares.txt --bound $(SPARE_MAP_BOUND_UM) \
	  $(if $(SPARE_MAP_USED),--used $(SPARE_MAP_USED)) 2>&1 | tee $(SPARE_MAP_OUT)/spare_map.log; exit $${PIPESTATUS[0]}
	@echo "spare-map: $(SPARE_MAP_OUT)/spares.txt and $(SPARE_MAP_OUT)/spare_map.log"

# Planted faults, each with the checks that must fail on it. The hole takes out the cluster
# nearest the middle of the standard-cell area, then its nearest neighbours one by one until
# the worst distance of a kind exceeds the bound.
SPARE_MAP_FAULTS ?= hole:distance foreign:inputs,loads ground:inputs open:inputs output:outputs \
	untied:ties touch:dont_touch master:clusters missing:clusters name:names supply:supplies \
	shift:placement none:found
# Planted databases kept for a look; the others are removed once they have failed as they must.
SPARE_MAP_KEEP ?= hole foreign

# Every check that a fault must fail has to pass on the database that it is planted in,
# so the unplanted database is checked first.
spare-map-bad:
	@$(spare_map_settings)
	@mkdir -p $(SPARE_MAP_OUT)/bad
	$(spare_map) check $(SPARE_MAP_ODB) --list $(SPARE_MAP_OUT)/bad/unplanted.txt --bound $(SPARE_MAP_BOUND_UM) \
	  > $(SPARE_MAP_OUT)/bad/unplanted.log 2>&1 || true
	for case in $(SPARE_MAP_FAULTS); do \
	  fault=$${case%%:*}; labels=$${case#*:}; labels=$${labels//,/ }; \
	  log=$(SPARE_MAP_OUT)/bad/$$fault.log; \
	  for label in $$labels; do \
	    if ! grep -q "^PASS $$label[ :]" $(SPARE_MAP_OUT)/bad/unplanted.log \
	      || grep -q "^FAIL $$label[ :]" $(SPARE_MAP_OUT)/bad/unplanted.log; then \
	      echo "spare-map-bad: $$label does not pass on $(SPARE_MAP_ODB), so the fault $$fault shows nothing"; exit 1; fi; \
	  done; \
	  $(spare_map) plant $$fault $(SPARE_MAP_ODB) $(SPARE_MAP_OUT)/bad/$$fault.odb --bound $(SPARE_MAP_BOUND_UM) \
	    > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  grep "^spare_map: \(without\|removed\|moved\|left\|connected\|took\|cleared\|swapped\|renamed\)" $$log; \
	  if $(spare_map) check $(SPARE_MAP_OUT)/bad/$$fault.odb --list $(SPARE_MAP_OUT)/bad/$$fault.txt \
	    --bound $(SPARE_MAP_BOUND_UM) >> $$log 2>&1; then \
	    echo "spare-map-bad: the check passed the planted fault $$fault"; exit 1; fi; \
	  for label in $$labels; do \
	    grep -m 2 "^FAIL $$label[ :]" $$log || { echo "spare-map-bad: no FAIL $$label line for the fault $$fault"; exit 1; }; \
	  done; \
	  case " $(SPARE_MAP_KEEP) " in *" $$fault "*) ;; *) rm -f $(SPARE_MAP_OUT)/bad/$$fault.odb ;; esac; \
	done
	@echo "spare-map-bad: every planted fault failed its check ($(SPARE_MAP_OUT)/bad)"

# Layout picture of the level with its spares in red (flow/scripts/dump_layout.tcl and
# flow/save_layout.py), and a close-up of SPARE_PICTURE_WINDOW (x0,y0,x1,y1 in um) if given
SPARE_PICTURE_WINDOW ?=
spare-pictures:
	@$(spare_map_settings)
	LAYOUT_ODB=$(SPARE_MAP_ODB) LAYOUT_DUMP=$(SPARE_MAP_OUT)/spares.layout LAYOUT_HIGHLIGHT="spare_x*" \
	  openroad -no_init -no_splash -threads 1 -exit $(FLOW_ROOT)/flow/scripts/dump_layout.tcl \
	  > $(SPARE_MAP_OUT)/spares_layout.log 2>&1 || { tail -5 $(SPARE_MAP_OUT)/spares_layout.log; exit 1; }
	grep -q "^highlight " $(SPARE_MAP_OUT)/spares.layout || { echo "spare-pictures: no spare in the layout dump"; exit 1; }
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/save_layout.py $(SPARE_MAP_OUT)/spares.layout $(SPARE_MAP_OUT)/spares.png \
	  --without strap_M5,strap_M6,strap_M7,strap_M8,strap_M9
	if [ -n "$(SPARE_PICTURE_WINDOW)" ]; then \
	  $(PYTHON_EXE) $(FLOW_ROOT)/flow/save_layout.py $(SPARE_MAP_OUT)/spares.layout $(SPARE_MAP_OUT)/spares_window.png \
	    --window $(SPARE_PICTURE_WINDOW) --without strap_M5,strap_M6,strap_M7,strap_M8,strap_M9; fi
