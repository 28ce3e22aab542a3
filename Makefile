# ==============================================================================
# Makefile -- LAMBALLE-DME implementation flow
# ==============================================================================

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE  ?= python3
PYTHON      ?= python3
YOSYS       ?= yosys
OPENROAD    ?= openroad
SIGNOFF     ?= signoff
SIGNOFF_ARGS ?=
DESIGN_JSON ?= design.json
THREADS     ?= 8

export BUILD_DIR := build/lamballe_dme
export THREADS
export OMP_NUM_THREADS := $(THREADS)

LOGS   := $(BUILD_DIR)/logs
CONFIG := signoff/lamballe_dme.toml

# ------------------------------------------------------------------------------
# Sources from design.json
# ------------------------------------------------------------------------------

design_key = $(shell $(PYTHON_EXE) -c 'import json, sys; d = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(" ".join(d if isinstance(d, list) else [f"{k}={v}" for k, v in d.items()]))' $(DESIGN_JSON) $(1))

ifneq ($(wildcard $(DESIGN_JSON)),)
export VERILOG_FILES   := $(call design_key,files)
export VERILOG_INCLUDE := $(call design_key,inc)
export VERILOG_DEFINES := $(call design_key,defines)
endif

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

COMMON    := flow/settings.tcl flow/load.tcl flow/constraints/lamballe_dme.sdc
SYNTH_IN  := $(DESIGN_JSON) $(VERILOG_FILES) flow/synth.tcl flow/settings.tcl
FLOOR_IN  := $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/dfe_ports.txt $(COMMON)
PDN_IN    := $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl $(COMMON)
PLACE_IN  := $(BUILD_DIR)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(COMMON)
CTS_IN    := $(BUILD_DIR)/4_place.odb flow/cts.tcl $(COMMON)
GRT_IN    := $(BUILD_DIR)/5_cts.odb flow/route.tcl flow/clock_ports.tcl $(COMMON)
ROUTE_IN  := $(BUILD_DIR)/6_grt.odb flow/droute.tcl flow/router_rules.tcl flow/settings.tcl flow/load.tcl
EXTRACT_IN := $(BUILD_DIR)/7_route.odb flow/extract.tcl
ECO_IN    := $(BUILD_DIR)/7_route.odb $(BUILD_DIR)/7_route.spef flow/eco.tcl flow/reroute_nets.txt flow/router_rules.tcl flow/clock_ports.tcl $(COMMON)
ECO_SPEF_IN := $(BUILD_DIR)/8_eco.odb flow/extract.tcl
FIX_IN    := $(BUILD_DIR)/8_eco.odb $(BUILD_DIR)/8_eco.spef flow/eco_fix.tcl flow/router_rules.tcl flow/clock_ports.tcl $(COMMON)
FIX_SPEF_IN := $(BUILD_DIR)/8_fix.odb flow/extract.tcl
FIX2_IN   := $(BUILD_DIR)/8_fix.odb $(BUILD_DIR)/8_fix.spef flow/eco_fix.tcl flow/router_rules.tcl flow/clock_ports.tcl $(COMMON)
FINAL_IN  := $(BUILD_DIR)/8_fix2.odb flow/final.tcl flow/settings.tcl flow/load.tcl
GDS_IN    := $(BUILD_DIR)/9_final.def flow/stream_gds.py flow/route_image.py
FINAL_SPEF_IN := $(BUILD_DIR)/9_final.odb flow/extract.tcl
ECO_VT_IN := $(BUILD_DIR)/9_final.odb $(BUILD_DIR)/9_final.spef flow/eco_vt.tcl $(COMMON)
GDS_VT_IN := $(BUILD_DIR)/10_vt.def flow/stream_gds.py flow/route_image.py

# A stage runs again only when the hash of its inputs' contents differs from
# the one stamped at its last good run; file dates are not used.
# $(call stage,name,output,inputs,command)
define stage
	@mkdir -p $(LOGS)
	@hash=$$(cat $(3) | sha256sum | cut -d' ' -f1); \
	if [ -f $(2) ] && [ "$$(cat $(BUILD_DIR)/$(1).stamp 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged, $(2) kept"; \
	else \
		rm -f $(BUILD_DIR)/$(1).stamp; \
		start=$$(date +%s); \
		echo "$(1): running, log in $(LOGS)/$(1).log"; \
		( $(4) ) > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; }; \
		echo $$hash > $(BUILD_DIR)/$(1).stamp; \
		echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_DIR)/times.txt; \
	fi
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

.PHONY: synth floorplan pdn place cts grt route extract eco extract-eco eco-fix extract-fix eco-fix-2 final gds extract-final eco-vt gds-vt views signoff signoff-final signoff-vt early check-floorplan ci clean test-model test-flow reset-x signoff-function cases long-model-runs

synth:
	@test -n "$(VERILOG_FILES)" || { echo "synth: $(DESIGN_JSON) lists no files"; exit 1; }
	$(call stage,synth,$(BUILD_DIR)/1_synth.v,$(SYNTH_IN),$(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,$(BUILD_DIR)/2_floorplan.odb,$(FLOOR_IN),$(OPENROAD_RUN) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(BUILD_DIR)/3_pdn.odb,$(PDN_IN),$(OPENROAD_RUN) flow/pdn.tcl)

place: pdn
	$(call stage,place,$(BUILD_DIR)/4_place.odb,$(PLACE_IN) flow/place_image.py,$(OPENROAD_RUN) flow/place.tcl && $(PYTHON_EXE) flow/place_image.py $(BUILD_DIR)/4_place.def $(BUILD_DIR)/place.png)

# Outside CI: clock trees with repair at SS and FF, then global routing.
cts: place
	$(call stage,cts,$(BUILD_DIR)/5_cts.odb,$(CTS_IN),$(OPENROAD_RUN) flow/cts.tcl)

grt: cts
	$(call stage,grt,$(BUILD_DIR)/6_grt.odb,$(GRT_IN),$(OPENROAD_RUN) flow/route.tcl)

route: grt
	$(call stage,route,$(BUILD_DIR)/7_route.odb,$(ROUTE_IN),$(OPENROAD_RUN) flow/droute.tcl)

extract: route
	$(call stage,extract,$(BUILD_DIR)/7_route.spef,$(EXTRACT_IN),EXTRACT_IN=$(BUILD_DIR)/7_route.odb EXTRACT_OUT=$(BUILD_DIR)/7_route.spef $(OPENROAD_RUN) flow/extract.tcl)

# The last timing misses are repaired on the routed database.
eco: extract
	$(call stage,eco,$(BUILD_DIR)/8_eco.odb,$(ECO_IN),$(OPENROAD_RUN) flow/eco.tcl)

# The ECO routes the whole design again, so what its own routing leaves is
# repaired on its own extraction, with only the changed nets laid again.
extract-eco: eco
	$(call stage,extract-eco,$(BUILD_DIR)/8_eco.spef,$(ECO_SPEF_IN),EXTRACT_IN=$(BUILD_DIR)/8_eco.odb EXTRACT_OUT=$(BUILD_DIR)/8_eco.spef $(OPENROAD_RUN) flow/extract.tcl)

eco-fix: extract-eco
	$(call stage,eco-fix,$(BUILD_DIR)/8_fix.odb,$(FIX_IN),$(OPENROAD_RUN) flow/eco_fix.tcl)

# The repair times the nets that it changes without their wires, so it
# runs once more on its own routing's extraction.
extract-fix: eco-fix
	$(call stage,extract-fix,$(BUILD_DIR)/8_fix.spef,$(FIX_SPEF_IN),EXTRACT_IN=$(BUILD_DIR)/8_fix.odb EXTRACT_OUT=$(BUILD_DIR)/8_fix.spef $(OPENROAD_RUN) flow/extract.tcl)

eco-fix-2: extract-fix
	$(call stage,eco-fix-2,$(BUILD_DIR)/8_fix2.odb,$(FIX2_IN),FIX_IN=$(BUILD_DIR)/8_fix.odb FIX_SPEF=$(BUILD_DIR)/8_fix.spef FIX_OUT=$(BUILD_DIR)/8_fix2.odb FIX_NAME=eco_fix2 $(OPENROAD_RUN) flow/eco_fix.tcl)

final: eco-fix-2
	$(call stage,final,$(BUILD_DIR)/9_final.odb,$(FINAL_IN),FINAL_IN=$(BUILD_DIR)/8_fix2.odb $(OPENROAD_RUN) flow/final.tcl)

gds: final
	$(call stage,gds,$(BUILD_DIR)/9_final.gds,$(GDS_IN),$(PYTHON_EXE) flow/stream_gds.py $(BUILD_DIR)/9_final.def $(BUILD_DIR)/9_final.gds && $(PYTHON_EXE) flow/route_image.py $(BUILD_DIR)/9_final.gds $(BUILD_DIR)/route.png)

# Leakage recovery: threshold swaps on the final database, timed with its
# own extraction. Wires stay as they are, so only the GDS is streamed again.
extract-final: gds
	$(call stage,extract-final,$(BUILD_DIR)/9_final.spef,$(FINAL_SPEF_IN),EXTRACT_IN=$(BUILD_DIR)/9_final.odb EXTRACT_OUT=$(BUILD_DIR)/9_final.spef $(OPENROAD_RUN) flow/extract.tcl)

eco-vt: extract-final
	$(call stage,eco-vt,$(BUILD_DIR)/10_vt.odb,$(ECO_VT_IN),$(OPENROAD_RUN) flow/eco_vt.tcl)

gds-vt: eco-vt
	$(call stage,gds-vt,$(BUILD_DIR)/10_vt.gds,$(GDS_VT_IN),$(PYTHON_EXE) flow/stream_gds.py $(BUILD_DIR)/10_vt.def $(BUILD_DIR)/10_vt.gds && $(PYTHON_EXE) flow/route_image.py $(BUILD_DIR)/10_vt.gds $(BUILD_DIR)/route_vt.png)

# Hand-off views of the leakage-recovered database, in build/views.
VT_DB := $(BUILD_DIR)/10_vt.odb

views: gds-vt
	VIEWS_DB=$(VT_DB) BUILD_DIR=build/views THREADS=$(THREADS) OPENROAD=$(OPENROAD) bash flow/views.sh

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

early: place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD_DIR)/4_place.odb

check-floorplan: place
	CHECK_DB=$(BUILD_DIR)/4_place.odb $(OPENROAD_RUN) flow/check_floorplan.tcl

# The two-bit register of one spare set, from the kit's cell models, then the
# spare check on a copy of the placed design with a spare removed, an input
# left open, a spare moved and one resized: the floorplan check must fail,
# naming each of the four.
SPARES_BAD := $(BUILD_DIR)/spares_bad
.PHONY: test-spares
test-spares: place
	bash tb/spares/run_spare_register.sh
	@mkdir -p $(SPARES_BAD)
	SPARES_IN=$(BUILD_DIR)/4_place.odb SPARES_OUT=$(SPARES_BAD)/4_place.odb $(OPENROAD_RUN) flow/spares_bad.tcl > $(SPARES_BAD)/faults.log 2>&1 \
		|| { cat $(SPARES_BAD)/faults.log; echo "test-spares: no faulty copy"; exit 1; }
	@status=0; CHECK_DB=$(SPARES_BAD)/4_place.odb $(OPENROAD_RUN) flow/check_floorplan.tcl > $(SPARES_BAD)/check.log 2>&1 || status=$$?; \
	grep -E "^(MISS|pass) +spare|FLOORPLAN CHECK" $(SPARES_BAD)/check.log; \
	missing=""; \
	for item in "spare cells of the plan" "spare inputs tied" "spare places" "spare masters"; do \
		grep -Eq "^MISS +$$item " $(SPARES_BAD)/check.log || missing="$$missing, $$item"; \
	done; \
	if [ $$status -ne 1 ] || ! grep -q "^FLOORPLAN CHECK FAIL" $(SPARES_BAD)/check.log || [ -n "$$missing" ]; then \
		echo "test-spares: FAIL, the check passed a faulty database or missed$${missing#,}"; exit 1; fi; \
	echo "test-spares: PASS, the check failed the faulty copy on all four faults"

# Outside CI: gate-level shift through the eight chains of the placed design.
.PHONY: scan-flush
scan-flush: place
	bash tb/scan/run_scan_flush.sh $(BUILD_DIR)/4_place.odb

# The full sign-off of the routed level and the project's own checks of it.
# Each part runs even when an earlier one fails, and the target fails if any
# of them does. The SDC sets no clock-path transition limit, so there is no
# clock slew script to run. The skew is measured on the sign-off's own
# extraction of the database.
FINAL_DB := $(BUILD_DIR)/9_final.odb
SIGNOFF_OUT := build/signoff/lamballe_dme

# $(call skew,database,sign-off folder)
skew = for corner in SS FF; do \
	env SKEW_CORNER=$$corner SKEW_DB=$(1) SKEW_SPEF_$$corner=$(2)/parasitics/$$corner.spef \
	SKEW_REPORTS=$(dir $(1))reports $(OPENROAD_RUN) flow/clock_skew.tcl || status=1; done

# The closed design before leakage recovery.
signoff-final: gds
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(call skew,$(FINAL_DB),$(SIGNOFF_OUT)); \
	bash tb/scan/run_scan_flush.sh $(FINAL_DB) || status=1; \
	bash tb/run_reset_x.sh || status=1; \
	VT_DB=$(FINAL_DB) $(OPENROAD_RUN) flow/vt_mix.tcl || status=1; \
	CHECK_DB=$(FINAL_DB) $(OPENROAD_RUN) flow/check_floorplan.tcl || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff-final: a part failed, see above"; fi; \
	exit $$status

# The block as handed over, after leakage recovery, with its views. The
# committed LEF and Liberty are held to the rebuilt ones by the sign-off.
VT_CONFIG := signoff/lamballe_dme_vt.toml
VT_OUT    := build/signoff/lamballe_dme_vt

# The committed timing models, late and early, against the flat timing of a
# database on the sign-off's own extraction, at SS and FF: at the SDC's point,
# and at every other point of the views' flat table (flow/check_models.sh).
# $(call check_models,database,sign-off folder)
MODELS_DIR ?= views
check_models = for corner in SS FF; do name=$$(echo $$corner | tr A-Z a-z); \
	env MODELS_CHECK_DIR=build/models_check MODELS_SWEEP_DIR=build/views THREADS=$(THREADS) OPENROAD=$(OPENROAD) PYTHON_EXE=$(PYTHON_EXE) \
	bash flow/check_models.sh $$corner $(1) $(2)/parasitics/$$corner.spef \
	$(MODELS_DIR)/lamballe_dme_$$name.lib $(MODELS_DIR)/lamballe_dme_$${name}_early.lib || status=1; done

# RELEASE_ARGS=--release holds this run to the release bars as well.
RELEASE_ARGS ?=

signoff-vt: views
	@status=0; \
	$(SIGNOFF) run $(VT_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) $(RELEASE_ARGS) || status=1; \
	$(call skew,$(VT_DB),$(VT_OUT)); \
	$(call check_models,$(VT_DB),$(VT_OUT)); \
	SCAN_FOLDER=build/scan_vt bash tb/scan/run_scan_flush.sh $(VT_DB) || status=1; \
	VT_DB=$(VT_DB) $(OPENROAD_RUN) flow/vt_mix.tcl || status=1; \
	CHECK_DB=$(VT_DB) $(OPENROAD_RUN) flow/check_floorplan.tcl || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff-vt: a part failed, see above"; fi; \
	exit $$status

# The model check alone, on the sign-off's last extraction of the
# handed-over database.
.PHONY: check-models
check-models:
	@status=0; $(call check_models,$(VT_DB),$(VT_OUT)); exit $$status

# Both sign-offs, then the leakage by flavour and unit before and after.
signoff: signoff-final signoff-vt
	$(PYTHON_EXE) flow/leakage.py --netlist $(BUILD_DIR)/10_vt.v $(SIGNOFF_OUT)/power/instances.tsv \
		$(VT_OUT)/power/instances.tsv --out $(BUILD_DIR)/reports/leakage.txt

# ------------------------------------------------------------------------------
# Model, benches and sign-off of the function
# ------------------------------------------------------------------------------

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# The timing-model writer's and the model check's self-tests, on made-up tables.
test-flow:
	$(PYTHON) -m pytest -q -p no:cacheprovider flow/test_models.py

reset-x:
	bash tb/run_reset_x.sh

signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

cases:
	$(PYTHON) model/make_cases.py

# Outside CI: a few minutes of whole-snapshot model runs, recorded in runs/.
long-model-runs:
	$(PYTHON) model/run_long.py --out build/model/long_runs.txt

ci: test-model test-flow reset-x signoff-function place early check-floorplan test-spares

clean:
	rm -rf $(BUILD_DIR)
