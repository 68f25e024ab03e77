# FLOW

ORFS_FLOW ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
FLOW_CORES ?= 8
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has
# no scan twin, and without it Yosys maps every flop to DFFHQNx1.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# From the clock tree on, hold repair may take the RVT delay cells (HB1xp67 to HB4xp67), the
# only cells freed from the xp group. At FF, HB4xp67 gives about 41 ps for 0.102 um2, and the
# resizer's BUFx2 gives 15 ps for 0.073. Hold repair picks its cell among the least leaky
# flavour and other repairs among the second, so the L and SL delay cells stay barred.
FLOW_DONT_USE_XP := A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* HB*xp*_ASAP7_75t_L HB*xp*_ASAP7_75t_SL
FLOW_DONT_USE_LATE := *x1p*_ASAP7* $(FLOW_DONT_USE_XP) SDF* ICG* DFFHQx4_ASAP7*

ORFS_COMMON = $(MAKE) --no-print-directory -C $(ORFS_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) \
  VERILOG_FILES="$(abspath $(FLOW_RTL))"
ORFS = $(ORFS_COMMON) DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_LATE = $(ORFS_COMMON) DONT_USE_CELLS="$(FLOW_DONT_USE_LATE)"

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/enif_tc/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

# The clock tree stops the flow when a register's clock pin passes CTS_CLOCK_SLEW_PS at TT on
# placement estimates, with clock wires at the platform's clock resistance (cts_slew_tt.tcl).
# Sign-off allows 60 ps on extracted wires, and on flow-20 that estimate read 67.0 ps where
# the extraction gave 85.9 (a ratio of 1.28), so the stage allows 45 ps.
CTS_CLOCK_SLEW_PS ?= 45

# STAGE INPUTS
# A stage's stamp is named after the hash of its inputs and of the stage before, so a stage
# runs again when their content changes, whatever the file dates.
flow_hash = $(shell (echo $(1); cat $(2) /dev/null) | sha256sum | cut -c1-16)

SYNTH_INPUTS = $(FLOW_RTL) flow/config.mk flow/enif_tc_flow.sdc constraints/enif_tc_common.sdc
FLOORPLAN_INPUTS = flow/scripts/set_rc.tcl flow/scripts/pins.tcl flow/scripts/scan_swap.tcl flow/scripts/macro_place.tcl \
  flow/scripts/blockages.tcl flow/scripts/pdn.tcl
PLACE_INPUTS = flow/scripts/scan_stitch.tcl flow/scripts/place_post.tcl flow/scripts/vt_swap.tcl
CTS_INPUTS = flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/vt_swap.tcl flow/scripts/cts_slew_tt.tcl \
  flow/scripts/scan_reorder.tcl
ECO_INPUTS = $(sort $(wildcard flow/scripts/eco_*.tcl)) flow/scripts/vt_swap.tcl flow/scripts/insertion_trim.tcl constraints/enif_tc_950_func.sdc constraints/enif_tc_common.sdc

SYNTH_HASH := $(call flow_hash,$(FLOW_VARIANT) $(FLOW_DONT_USE) $(FLOW_RTL),$(SYNTH_INPUTS))
FLOORPLAN_HASH := $(call flow_hash,$(SYNTH_HASH),$(FLOORPLAN_INPUTS))
PLACE_HASH := $(call flow_hash,$(FLOORPLAN_HASH),$(PLACE_INPUTS))
CTS_HASH := $(call flow_hash,$(PLACE_HASH) $(CTS_CLOCK_SLEW_PS) $(FLOW_DONT_USE_LATE),$(CTS_INPUTS))
ROUTE_HASH := $(call flow_hash,$(CTS_HASH) route,)
ECO_HASH := $(call flow_hash,$(ROUTE_HASH),$(ECO_INPUTS))
FILL_HASH := $(call flow_hash,$(ECO_HASH),flow/scripts/fill_pre.tcl)
FINAL_HASH := $(call flow_hash,$(FILL_HASH) final,)

.PHONY: synth floorplan place cts route eco fill final gds image place-check early signoff

synth: $(FLOW_STAMPS)/synth-$(SYNTH_HASH)
floorplan: $(FLOW_STAMPS)/floorplan-$(FLOORPLAN_HASH)
place: $(FLOW_STAMPS)/place-$(PLACE_HASH)

$(FLOW_STAMPS)/synth-$(SYNTH_HASH):
	rm -rf $(FLOW_STAMPS)
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(FLOW_STAMPS)
	touch $@

$(FLOW_STAMPS)/floorplan-$(FLOORPLAN_HASH): | $(FLOW_STAMPS)/synth-$(SYNTH_HASH)
	rm -f $(FLOW_STAMPS)/floorplan-* $(FLOW_STAMPS)/place-* $(FLOW_STAMPS)/cts-* $(FLOW_STAMPS)/route-* \
	  $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/fill-* $(FLOW_STAMPS)/final-* $(FLOW_STAMPS)/gds-*
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place-$(PLACE_HASH): | $(FLOW_STAMPS)/floorplan-$(FLOORPLAN_HASH)
	rm -f $(FLOW_STAMPS)/place-* $(FLOW_STAMPS)/cts-* $(FLOW_STAMPS)/route-* $(FLOW_STAMPS)/eco-* \
	  $(FLOW_STAMPS)/fill-* $(FLOW_STAMPS)/final-* $(FLOW_STAMPS)/gds-*
	$(ORFS) do-place
	touch $@

cts: $(FLOW_STAMPS)/cts-$(CTS_HASH)
route: $(FLOW_STAMPS)/route-$(ROUTE_HASH)
eco: $(FLOW_STAMPS)/eco-$(ECO_HASH)
fill: $(FLOW_STAMPS)/fill-$(FILL_HASH)
final: $(FLOW_STAMPS)/final-$(FINAL_HASH)
gds: $(FLOW_STAMPS)/gds-$(FINAL_HASH)

$(FLOW_STAMPS)/cts-$(CTS_HASH): | $(FLOW_STAMPS)/place-$(PLACE_HASH)
	rm -f $(FLOW_STAMPS)/cts-* $(FLOW_STAMPS)/route-* $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/fill-* \
	  $(FLOW_STAMPS)/final-* $(FLOW_STAMPS)/gds-*
	$(ORFS_LATE) do-cts
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts_slew_tt.tcl RUN_LOG_NAME_STEM=4_cts_slew_tt \
	  ENIF_DB=$(CURDIR)/$(FLOW_RESULTS)/4_cts.odb ENIF_CLOCK_SLEW_PS=$(CTS_CLOCK_SLEW_PS)
	touch $@

# Global and detailed route. The flow stops when global routing overflows. The routed
# database is kept as 5_2_pre_eco.odb, which the ECO stage reads every time it runs.
$(FLOW_STAMPS)/route-$(ROUTE_HASH): | $(FLOW_STAMPS)/cts-$(CTS_HASH)
	rm -f $(FLOW_STAMPS)/route-* $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/fill-* $(FLOW_STAMPS)/final-* \
	  $(FLOW_STAMPS)/gds-*
	$(ORFS_LATE) do-5_1_grt do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_pre_eco.odb
	touch $@

# Extraction of the routed database in a session of its own, threshold-voltage swaps on it in
# another, then repair on those parasitics and the incremental route of the touched nets, from
# 5_2_pre_eco.odb to 5_2_route.odb.
$(FLOW_STAMPS)/eco-$(ECO_HASH): | $(FLOW_STAMPS)/route-$(ROUTE_HASH)
	rm -f $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/fill-* $(FLOW_STAMPS)/final-* $(FLOW_STAMPS)/gds-*
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_2_eco_vt
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_eco
	touch $@

# Fill cells on the repaired database.
$(FLOW_STAMPS)/fill-$(FILL_HASH): | $(FLOW_STAMPS)/eco-$(ECO_HASH)
	rm -f $(FLOW_STAMPS)/fill-* $(FLOW_STAMPS)/final-* $(FLOW_STAMPS)/gds-*
	$(ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# 6_final.odb, its DEF, netlist and SPEF, and the final timing report.
$(FLOW_STAMPS)/final-$(FINAL_HASH): | $(FLOW_STAMPS)/fill-$(FILL_HASH)
	rm -f $(FLOW_STAMPS)/final-* $(FLOW_STAMPS)/gds-*
	$(ORFS_LATE) do-final
	touch $@

$(FLOW_STAMPS)/gds-$(FINAL_HASH): | $(FLOW_STAMPS)/final-$(FINAL_HASH)
	rm -f $(FLOW_STAMPS)/gds-*
	$(ORFS_LATE) do-gds
	touch $@

# LAYOUT PICTURE
image: final
	ENIF_DB=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb ENIF_IMAGE=$(CURDIR)/doc/images/enif_tc.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/scripts/save_image.tcl

# CHECKS ON THE PLACED DATABASE
PLACE_CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl \
  ENIF_DB=$(CURDIR)/$(FLOW_RESULTS)/3_place.odb

place-check: place
	$(PLACE_CHECK) RUN_LOG_NAME_STEM=ci_checks_func ENIF_MODE=func ENIF_SDC=$(CURDIR)/constraints/enif_tc_func.sdc
	$(PLACE_CHECK) RUN_LOG_NAME_STEM=ci_checks_func_950 ENIF_MODE=func ENIF_SDC=$(CURDIR)/constraints/enif_tc_950_func.sdc
	$(PLACE_CHECK) RUN_LOG_NAME_STEM=ci_checks_shift ENIF_MODE=shift ENIF_SDC=$(CURDIR)/constraints/enif_tc_shift.sdc
	$(PLACE_CHECK) RUN_LOG_NAME_STEM=ci_checks_flow ENIF_MODE=flow ENIF_SDC=$(CURDIR)/flow/enif_tc_flow.sdc
	openroad -python -no_splash -exit scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb

# Both grades judge the one placed database, each against its own clock.
early: place
	signoff run signoff/enif_tc.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff_early
	signoff run signoff/enif_tc_950.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff_early_950

# SIGN-OFF
# The own checks run even when the sign-off run fails, and either failure fails the target.
# Each revision's database is signed off at both grades, 850 MHz first. Revision B follows in
# signoff-revb (flow/revb.mk), on its own ECO database.
CONFIG_950 := signoff/enif_tc_950.toml

# The two grades of one database are signed off side by side, each in its own folder.
signoff: gds
	signoff run $(CONFIG_950) -j $(SIGNOFF_CORES) > build/signoff_950.log 2>&1 & grade=$$!; \
	  signoff run $(CONFIG) -j $(SIGNOFF_CORES); status=$$?; \
	  wait $$grade || status=1; cat build/signoff_950.log; $(MAKE) own-checks || status=1; \
	  $(MAKE) signoff-revb || status=1; exit $$status
