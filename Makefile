# kilim-HRE: synthesis through detailed placement, the placed checks and the CI tests
#
# A stage runs again only when the sha256 of its inputs changes: each stage
# keeps the hash of its input files in build/kilim/STAGE.sha256 and compares
# it before running, so a touched but unchanged file costs nothing.

THREADS ?= 8
BUILD ?= build/kilim
SIGNOFF_BUILD ?= build/signoff
UNIT_BUILD ?= build/unit
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

BUILD_DIR := $(abspath $(BUILD))
RTL := $(sort $(wildcard rtl/*.sv))

# The flow SDC is the functional mode until the clock tree is built, and it
# reads the functional SDC beside it, so both are inputs of every stage.
SDC := constraints/kilim_flow.sdc
SDC_FILES := constraints/kilim_func.sdc $(SDC)
OPEN := flow/open.tcl flow/settings.tcl
OPENROAD := openroad -no_init -exit
STAGE_ENV := BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) SDC_FILE=$(abspath $(SDC))

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD_DIR)/orfs \
  RESULTS_DIR=$(BUILD_DIR) \
  LOG_DIR=$(BUILD_DIR)/logs \
  REPORTS_DIR=$(BUILD_DIR)/reports \
  OBJECTS_DIR=$(BUILD_DIR)/objects \
  NUM_CORES=$(THREADS)

# $(call stage,NAME,INPUT FILES,OUTPUT FILE,COMMAND)
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@for file in $(2); do test -f $$file || { echo "$(1): missing input $$file"; exit 1; }; done
	@key=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$(cat $(BUILD)/$(1).sha256 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD)/$(1).sha256; \
	  echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  ( $(4) ) > $(BUILD)/logs/$(1).log 2>&1 || { tail -25 $(BUILD)/logs/$(1).log; echo "$(1): FAILED"; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - $$start )) s" | tee -a $(BUILD)/reports/run_times.txt; \
	  echo $$key > $(BUILD)/$(1).sha256; \
	fi
endef

.PHONY: all test synth floorplan scan pdn place global-place spares dft detail-place placed-timing placed-modes picture cts repair global-route detail-route eco finish views pinout readback ir-report signoff own-checks checks-negative \
  check check-negative scan-negative scan-check early clean require compare-builds

all: placed-timing picture check scan-check

# The CI command: every item in order, counted to the end
test:
	@THREADS=$(THREADS) BUILD=$(BUILD) SIGNOFF_BUILD=$(SIGNOFF_BUILD) UNIT_BUILD=$(UNIT_BUILD) \
	  bash scripts/ci_summary.sh

synth:
	$(call stage,synth,$(RTL) $(SDC_FILES) flow/config.mk flow/synth_count.tcl,$(BUILD)/1_synth.odb,\
	  $(ORFS) clean_synth synth && cp $(BUILD)/1_2_yosys.v $(BUILD)/1_synth.v && \
	  $(STAGE_ENV) $(OPENROAD) flow/synth_count.tcl)

floorplan: synth
	$(call stage,floorplan,$(BUILD)/1_synth.odb $(SDC_FILES) $(OPEN) flow/floorplan.tcl flow/pinout.tcl,\
	  $(BUILD)/2_floorplan.odb,$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	$(call stage,scan,$(BUILD)/2_floorplan.odb $(SDC_FILES) $(OPEN) flow/scan.tcl,\
	  $(BUILD)/3_scan.odb,$(STAGE_ENV) $(OPENROAD) flow/scan.tcl)

pdn: scan
	$(call stage,pdn,$(BUILD)/3_scan.odb $(SDC_FILES) $(OPEN) flow/pdn.tcl,\
	  $(BUILD)/4_pdn.odb,$(STAGE_ENV) $(OPENROAD) flow/pdn.tcl)

global-place: pdn
	$(call stage,global_place,$(BUILD)/4_pdn.odb $(SDC_FILES) $(OPEN) flow/global_place.tcl,\
	  $(BUILD)/5_gpl.odb,$(STAGE_ENV) $(OPENROAD) flow/global_place.tcl)

spares: global-place
	$(call stage,spares,$(BUILD)/5_gpl.odb $(SDC_FILES) $(OPEN) flow/spares.tcl,\
	  $(BUILD)/5_spares.odb,$(STAGE_ENV) $(OPENROAD) flow/spares.tcl)

dft: spares
	$(call stage,dft,$(BUILD)/5_spares.odb $(SDC_FILES) $(OPEN) flow/dft.tcl,\
	  $(BUILD)/5_dft.odb,$(STAGE_ENV) $(OPENROAD) flow/dft.tcl)

detail-place: dft
	$(call stage,detail_place,$(BUILD)/5_dft.odb $(SDC_FILES) $(OPEN) flow/io_place.tcl flow/detail_place.tcl,\
	  $(BUILD)/6_dpl.odb,$(STAGE_ENV) $(OPENROAD) flow/detail_place.tcl)

place: detail-place

placed-timing: place
	$(call stage,placed_timing,$(BUILD)/6_dpl.odb $(SDC_FILES) $(OPEN) flow/placed_timing.tcl,\
	  $(BUILD)/reports/placed_timing.rpt,$(STAGE_ENV) $(OPENROAD) flow/placed_timing.tcl)
	@sed -n '/^Part [12], /,/^$$/p' $(BUILD)/reports/placed_timing.rpt

picture: place
	$(call stage,picture,$(BUILD)/6_dpl.odb flow/picture.py,$(BUILD)/reports/kilim_placed.png,\
	  echo 'read_db $(BUILD_DIR)/6_dpl.odb; write_def $(BUILD_DIR)/6_dpl.def' | $(OPENROAD) && \
	  klayout -zz -r flow/picture.py -rd def=$(BUILD_DIR)/6_dpl.def -rd png=$(BUILD_DIR)/reports/kilim_placed.png)

# The checks run every time: they are quick, and a verdict must never be cached.
check: place
	$(STAGE_ENV) CHECK_DB=$(BUILD_DIR)/6_dpl.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(STAGE_ENV) CHECK_DB=$(BUILD_DIR)/6_dpl.odb $(OPENROAD) scripts/check_routing_layers.tcl

# $(call negative_case,DATABASE,ITEM,TEXT): the check must fail on the
# broken copy, with ITEM's detail matching TEXT (an extended regular
# expression) from its start
define negative_case
	@if $(STAGE_ENV) CHECK_DB=$(BUILD_DIR)/negative/$(1).odb CHECK_PENDING=/dev/null \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/negative/$(1).log 2>&1; then \
	  echo "check-negative: the check passed $(1)"; exit 1; \
	fi
	@grep -E '^FAIL +$(2) +$(3)' $(BUILD)/negative/$(1).log || \
	  { echo "check-negative: $(2) does not fail on $(1) as the case intends"; \
	    grep -E '^FAIL ' $(BUILD)/negative/$(1).log; exit 1; }
endef

# A macro moved into the keep-out, chains stitched 16% apart in length, a
# spare cluster short of its multiplexer and a core grown to a 46% start
# must each make the check fail on that item for the reason the case is
# built for, whatever signoff/pending holds.
check-negative: place
	@mkdir -p $(BUILD)/negative
	$(STAGE_ENV) $(OPENROAD) tests/cases/floorplan_macro_in_keep_out.tcl
	$(STAGE_ENV) $(OPENROAD) tests/cases/floorplan_chains_unequal.tcl
	$(STAGE_ENV) $(OPENROAD) tests/cases/floorplan_spares_missing.tcl
	$(STAGE_ENV) $(OPENROAD) tests/cases/floorplan_sparse_start.tcl
	$(call negative_case,6_dpl,keep_out_macros,1 macros or pads inside .*window)
	$(call negative_case,6_dpl_chains,scan_chains,lengths( [1-9][0-9]*){8} lengths outside 2%$$)
	$(call negative_case,6_dpl_spares,spare_clusters,.*cluster 0 has 0 mux)
	$(call negative_case,6_dpl_sparse,utilization,start 4[0-7]\.[0-9]%.*area-bound)
	@echo "check-negative: the check failed on every case as it must"

# The scan scripts on broken copies of a small netlist, each of which must fail
scan-negative:
	python3 -m pytest -q -p no:cacheprovider tests/scan

# Shift groups, the tester's chain definition and the shift simulation on the
# netlist of the placed database
SCAN_DIR := $(BUILD)/scan
scan-check: place scan-negative
	@mkdir -p $(SCAN_DIR)
	echo 'read_db $(BUILD_DIR)/6_dpl.odb; write_verilog $(abspath $(SCAN_DIR))/6_dpl.v' | $(OPENROAD) \
	  > $(SCAN_DIR)/netlist.log 2>&1 || { cat $(SCAN_DIR)/netlist.log; exit 1; }
	python3 scripts/check_shift_groups.py $(SCAN_DIR)/6_dpl.v
	python3 scripts/scan_definition.py $(SCAN_DIR)/6_dpl.v -o $(SCAN_DIR)/chains.txt
	python3 scripts/scan_shift_sim.py $(SCAN_DIR)/6_dpl.v $(SCAN_DIR)/chains.txt --workdir $(SCAN_DIR)/shift

early: place
	signoff run signoff/kilim.toml --early $(BUILD)/6_dpl.odb --out $(SIGNOFF_BUILD)/kilim.early -j $(THREADS)

clean:
	rm -rf $(BUILD)

# Placed setup slack of each sign-off mode at the slow corner
MODES := func shift capture

placed-modes: place
	@for mode in $(MODES); do \
	  BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) MODE=$$mode SDC_FILE=$(abspath constraints/kilim_$$mode.sdc) \
	    $(OPENROAD) flow/placed_mode.tcl > $(BUILD)/logs/placed_$$mode.log 2>&1 || { tail -20 $(BUILD)/logs/placed_$$mode.log; exit 1; }; \
	  echo "$$mode: $$(sed -n 2,3p $(BUILD)/reports/placed_$$mode.rpt | tr '\n' ' ')"; \
	done

# Back end: clock tree, repair, routing, ECO and the finished GDS. These
# stages are not part of make test; see the specification, Clock tree,
# routing and finishing.
BACKEND := $(OPEN) $(SDC_FILES)

# The extracted views and the hand-off SDC are the functional mode's.
FUNC_SDC := SDC_FILE=$(abspath constraints/kilim_func.sdc)

cts: place
	$(call stage,cts,$(BUILD)/6_dpl.odb $(BACKEND) flow/cts.tcl,\
	  $(BUILD)/7_1_cts.odb,$(STAGE_ENV) $(OPENROAD) flow/cts.tcl)

repair: cts
	$(call stage,repair,$(BUILD)/7_1_cts.odb $(BACKEND) flow/repair.tcl,\
	  $(BUILD)/7_2_repair.odb,REPAIR_STEP=setup $(STAGE_ENV) $(OPENROAD) flow/repair.tcl && \
	  REPAIR_STEP=hold $(STAGE_ENV) $(OPENROAD) flow/repair.tcl)

global-route: repair
	$(call stage,global_route,$(BUILD)/7_2_repair.odb $(BACKEND) flow/route.tcl,\
	  $(BUILD)/8_1_grt.odb,ROUTE_STEP=global $(STAGE_ENV) $(OPENROAD) flow/route.tcl)

detail-route: global-route
	$(call stage,detail_route,$(BUILD)/8_1_grt.odb $(BACKEND) flow/route.tcl,\
	  $(BUILD)/8_2_route.odb,ROUTE_STEP=detail $(STAGE_ENV) $(OPENROAD) flow/route.tcl)

# Parasitics of the routed wires, each corner in a session of its own, then
# setup repair at the slow corner and hold repair at the fast one, in rounds
# judged on parasitics extracted again after each reroute
eco: detail-route
	$(call stage,eco,$(BUILD)/8_2_route.odb $(BACKEND) flow/eco.sh flow/eco.tcl flow/finish.tcl,\
	  $(BUILD)/9_eco.odb,\
	  $(STAGE_ENV) FUNC_SDC_FILE=$(abspath constraints/kilim_func.sdc) bash flow/eco.sh)

finish: eco
	$(call stage,finish,$(BUILD)/9_eco.odb $(BACKEND) flow/finish.tcl flow/gds.py,\
	  $(BUILD)/final.gds,$(STAGE_ENV) $(FUNC_SDC) $(OPENROAD) flow/finish.tcl)

# Parasitics and a timing model for each corner, each in a session of its
# own, so that the fast view keeps the fast corner's delays; then the
# netlists, the SDC of each mode and the tester's chain definition
VIEW_CORNERS := slow typ fast

views: finish
	$(call stage,views,$(BUILD)/final.odb $(BACKEND) constraints/kilim_shift.sdc constraints/kilim_capture.sdc \
	  flow/finish.tcl flow/handoff.tcl scripts/scan_definition.py scripts/scan_netlist.py,\
	  $(BUILD)/kilim_chains.txt,VIEW_CORNER=slow $(STAGE_ENV) $(FUNC_SDC) $(OPENROAD) flow/finish.tcl && \
	  VIEW_CORNER=fast $(STAGE_ENV) $(FUNC_SDC) $(OPENROAD) flow/finish.tcl && \
	  VIEW_CORNER=typ $(STAGE_ENV) $(FUNC_SDC) $(OPENROAD) flow/handoff.tcl && \
	  $(STAGE_ENV) $(FUNC_SDC) $(OPENROAD) flow/handoff.tcl && \
	  for mode in $(MODES); do \
	    VIEW_MODE=$$mode $(STAGE_ENV) SDC_FILE=$(abspath constraints)/kilim_$$mode.sdc $(OPENROAD) flow/handoff.tcl || exit 1; \
	  done && \
	  python3 scripts/scan_definition.py $(BUILD)/kilim.v -o $(BUILD)/kilim_chains.txt)

# Each hand-off view read back by the tool that consumes it, one session a
# corner and mode. A verdict is never cached.
readback: views
	@status=0; \
	for corner in $(VIEW_CORNERS); do for mode in $(MODES); do \
	  log=$(BUILD)/logs/readback_$${corner}_$$mode.log; \
	  BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	    $(OPENROAD) flow/readback.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|READBACK) ' $$log || { tail -5 $$log; echo "READBACK FAIL $$corner/$$mode: no summary"; status=1; }; \
	done; done; \
	python3 scripts/readback_gds.py $(BUILD)/final.gds --lef $(BUILD)/kilim.lef || status=1; \
	exit $$status

# IR reports of both workloads from the sign-off output, with a drop map each
ir-report:
	python3 scripts/ir_report.py $(SIGNOFF_BUILD)/kilim $(SIGNOFF_BUILD)/kilim-shift --out $(SIGNOFF_BUILD)/ir_report

# Pad table for package and board design, from the final database
pinout: finish
	python3 scripts/pinout_table.py $(BUILD)/final.odb -o $(BUILD)/kilim_pinout.txt

# The project's own sign-off checks on the final views
own-checks: views
	THREADS=$(THREADS) BUILD=$(BUILD) SIGNOFF_BUILD=$(SIGNOFF_BUILD) bash scripts/own_checks.sh

# The own checks on small made-up inputs, each of which must fail on its item
checks-negative: place
	python3 -m pytest -q -p no:cacheprovider tests/checks

# Tools, Python modules and kit folders that make signoff uses. With signoff
# among the goals, the first stages wait for this check, so a missing tool
# stops the run before any stage starts, with -j too.
require:
	@bash scripts/require_tools.sh

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
synth scan-negative: | require
endif

# Every level from a clean checkout to GDS, then the sign-off command in
# full (its main figures written to runs/signoff.csv, to be committed), the
# same for the shift-workload variant, whose power and IR drop come from the
# shift workload, the IR reports of both, and the own checks. Each runs to
# its end, and any failure fails the target.
signoff: require views pinout readback scan-check checks-negative
	status=0; \
	signoff run signoff/kilim.toml --record -j $(THREADS) || status=1; \
	signoff run signoff/kilim-shift.toml --record -j $(THREADS) --out $(SIGNOFF_BUILD)/kilim-shift || status=1; \
	python3 scripts/ir_report.py $(SIGNOFF_BUILD)/kilim $(SIGNOFF_BUILD)/kilim-shift \
	  --out $(SIGNOFF_BUILD)/ir_report || status=1; \
	THREADS=$(THREADS) BUILD=$(BUILD) SIGNOFF_BUILD=$(SIGNOFF_BUILD) bash scripts/own_checks.sh || status=1; \
	exit $$status

# Two builds compared stage by stage (make compare-builds A=DIR B=DIR, each
# a folder like build/kilim). The first differing stage is named.
compare-builds:
	@test -n "$(A)" && test -n "$(B)" || { echo "compare-builds: give A= and B= build folders"; exit 2; }
	python3 scripts/compare_builds.py $(A) $(B)
