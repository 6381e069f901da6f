TOP := srs_toa
NUM_THREADS ?= 8
SEED ?= 1

include tools/tools.mk
include tools/reference.mk

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
LIBERTY_SLOW := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
	$(LIBERTY_DIR)/fakeram_256x64.lib
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# sources, as design.json lists them
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL_FILES := $(call design_list,["files"])
BENCH_FILES := $(call design_list,["bench"]["files"])
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
SIM_MODELS := $(wildcard sim/*.sv)

BUILD := build
SYNTH := $(BUILD)/synth
NETLIST := $(SYNTH)/$(TOP).v
SDC := constraints/srs_toa_func.sdc
PNR := $(BUILD)/pnr

.PHONY: all spares spares_synth picture_spares speed_grade speed_grade_synth picture_speed_grade sram_gating sram_gating_synth sram_gating_sources picture_sram_gating recovery recovery_synth signoff_recovery picture_recovery synth choices reference_report floorplan pdn place cts route eco final release_layout bus_error_sources bus_error_synth bus_error \
	bus_error_equiv picture picture_bus_error views signoff signoff_srs_toa signoff_bus_error sim sram_model equiv early test clean FORCE
.DELETE_ON_ERROR:

all: final bus_error recovery sram_gating speed_grade spares views

# A result is rebuilt when the sha256 of its inputs changes, not their dates. Each rule below writes
# the sums to a stamp file and touches it only when they differ.
define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# synthesis
$(eval $(call stamp_rule,$(SYNTH)/inputs.sha256,design.json $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk))

$(NETLIST): $(SYNTH)/inputs.sha256
	$(call synthesize,$(SYNTH),)

synth: $(NETLIST)

# layout
# Each stage runs flow/NAME.tcl on the previous stage's database and saves build/pnr/N_NAME.odb and .def.
define stage_rule
$(eval $(call stamp_rule,$(PNR)/$(2).sha256,$(3) $(SDC) flow/common.tcl flow/$(1).tcl tools/tools.mk))

$(PNR)/$(2).odb: $(PNR)/$(2).sha256
	$$(call place_and_route,flow/$(1).tcl,$(PNR)/$(2).log)

$(1): $(PNR)/$(2).odb
endef

$(eval $(call stage_rule,floorplan,1_floorplan,$(NETLIST)))
$(eval $(call stage_rule,pdn,2_pdn,$(PNR)/1_floorplan.odb))
$(eval $(call stage_rule,place,3_place,$(PNR)/2_pdn.odb))
$(eval $(call stage_rule,cts,4_cts,$(PNR)/3_place.odb))
$(eval $(call stage_rule,route,5_route,$(PNR)/4_cts.odb))
$(eval $(call stage_rule,eco,5_eco,$(PNR)/5_route.odb))
$(eval $(call stage_rule,final,6_final,$(PNR)/5_eco.odb))

# gds
# KLayout finds the LEF files relative to the DEF, so its technology file is written beside it.
# $(1) layout folder
define gds_rule
$(1)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
		--lef-files $(LEF_FILES) --reference-dir $(1)

$(1)/6_final.gds: $(1)/6_final.odb $(1)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(1)/6_final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$$@ \
		-rd tech_file=$(1)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(1)/6_final_gds.log 2>&1
endef

$(eval $(call gds_rule,$(PNR)))

final: $(PNR)/6_final.gds

# release 1.0
# The 1.0 layout is rebuilt from the same sources and scripts, and its DEF and GDS (without time
# stamps) must give the digests of the release.
RELEASE_DIGEST := runs/release_1.0.sha256

# $(1) release, $(2) layout folder, $(3) committed digests
define release_digest_rule
$(BUILD)/release_$(1).ok: $(2)/6_final.gds $(3) scripts/layout_digest.py
	python3 scripts/layout_digest.py $(2)/6_final.def $(2)/6_final.gds > $(BUILD)/release_$(1).sha256
	diff $(3) $(BUILD)/release_$(1).sha256 || { echo "the $(1) layout differs from release $(1)"; exit 1; }
	touch $$@
endef

$(eval $(call release_digest_rule,1.0,$(PNR),$(RELEASE_DIGEST)))

release_layout: $(BUILD)/release_1.0.ok

# release 1.1, the bus error ECO
# The RTL and bench changes are patches, applied to a copy of rtl/ and tb/ under build/. The copy is
# synthesized only as the reference for equivalence. The layout is a script that edits the 1.0
# routed database, and flow/final.tcl then extracts and reports it as for 1.0.
ECO := bus_error
ECO_LEVEL := $(TOP)_$(ECO)
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_RTL_FILES := $(RTL_FILES:%=$(ECO_SRC)/%)
ECO_BENCH_FILES := $(BENCH_FILES:%=$(ECO_SRC)/%)
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v
ECO_PNR := $(ECO_BUILD)/pnr
RELEASE_PNR := $(PNR)

$(eval $(call stamp_rule,$(ECO_BUILD)/sources.sha256,$(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.f)))

# $(1) copy, $(2) stamp of its sources, $(3) patches in order
define patched_copy_rule
$(1)/patched: $(2)
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(3); do patch -p1 -s --no-backup-if-mismatch -d $(1) < $$$$patch || exit 1; done
	touch $$@
endef

$(eval $(call patched_copy_rule,$(ECO_SRC),$(ECO_BUILD)/sources.sha256,$(ECO_PATCHES)))

$(ECO_RTL_FILES) $(ECO_BENCH_FILES): $(ECO_SRC)/patched ;

$(ECO)_sources: $(ECO_SRC)/patched

# operator choices of the 1.0 synthesis
# The 1.0 synthesis runs again and writes how it built each operator. Its netlist must equal the
# one that the 1.0 layout was built from, or the choices are not those of the release.
CHOICES := $(BUILD)/choices
REFERENCE_SCRIPTS := tools/synth.tcl tools/tools.mk tools/reference.mk

$(eval $(call stamp_rule,$(CHOICES)/inputs.sha256,design.json $(RTL_FILES) $(SDC) $(REFERENCE_SCRIPTS) tools/synth_choices.tcl))

$(CHOICES)/choices.txt: $(CHOICES)/inputs.sha256 $(NETLIST)
	$(call synthesize_choices,$(CHOICES))
	cmp $(CHOICES)/$(TOP).v $(NETLIST) || { echo "the 1.0 synthesis did not repeat its netlist"; rm -f $@; exit 1; }

choices: $(CHOICES)/choices.txt

# The reference builds the operators of the patched copy as the 1.0 synthesis built them, so that
# the unchanged units keep their arithmetic.
$(eval $(call stamp_rule,$(ECO_SYNTH)/inputs.sha256,eco/$(ECO)/design.json $(ECO_RTL_FILES) $(SDC) $(REFERENCE_SCRIPTS) tools/synth_like.tcl $(CHOICES)/choices.txt))

$(ECO_NETLIST): private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sha256
	$(call synthesize_like,$(ECO_SYNTH),$(CHOICES)/choices.txt)

$(ECO)_synth: $(ECO_NETLIST)

# which operators the reference built as the 1.0 run, and the products of the lanes in the
# reference against the 1.0 netlist, by cone size and full adders
$(ECO_SYNTH)/followed.txt: $(ECO_NETLIST) $(CHOICES)/choices.txt
	$(call choices_report,$(CHOICES)/choices.txt,$(ECO_SYNTH),$@)

$(ECO_SYNTH)/products.txt: $(ECO_NETLIST) $(NETLIST) scripts/compare_cones.py
	python3 scripts/compare_cones.py $(NETLIST) $(ECO_NETLIST) --table 'product_(ic|qd|id|qc)\[16\].*/D$$' > $@; \
		test $$? -le 1

reference_report: $(ECO_SYNTH)/followed.txt $(ECO_SYNTH)/products.txt

# the ECO starts only from a 1.0 database equal to the release
$(eval $(call stamp_rule,$(ECO_PNR)/5_eco.sha256,$(RELEASE_PNR)/6_final.odb $(SDC) flow/common.tcl flow/eco_$(ECO).tcl tools/tools.mk))

$(ECO_PNR)/5_eco.odb: private PNR := $(ECO_PNR)
$(ECO_PNR)/5_eco.odb: $(ECO_PNR)/5_eco.sha256 $(BUILD)/release_1.0.ok
	ECO_START=$(RELEASE_PNR)/6_final.odb $(call place_and_route,flow/eco_$(ECO).tcl,$(ECO_PNR)/5_eco.log)

$(eval $(call stamp_rule,$(ECO_PNR)/6_final.sha256,$(ECO_PNR)/5_eco.odb $(SDC) flow/common.tcl flow/final.tcl tools/tools.mk))

$(ECO_PNR)/6_final.odb: private PNR := $(ECO_PNR)
$(ECO_PNR)/6_final.odb: $(ECO_PNR)/6_final.sha256
	$(call place_and_route,flow/final.tcl,$(ECO_PNR)/6_final.log)

$(eval $(call gds_rule,$(ECO_PNR)))

$(ECO): $(ECO_PNR)/6_final.gds $(ECO_NETLIST)

# The 1.1 layout is rebuilt from the 1.0 database by the ECO and finishing scripts, and its DEF
# and GDS (without time stamps) must give the digests of release 1.1 (run 09). The 1.1 sign-off
# and the 1.2 build both require it.
RELEASE_1_1_DIGEST := runs/release_1.1.sha256

$(eval $(call release_digest_rule,1.1,$(ECO_PNR),$(RELEASE_1_1_DIGEST)))

release_layout: $(BUILD)/release_1.1.ok

# The ECO netlist descends from the 1.0 synthesis, so its stages guide the proof against the
# patched RTL.
$(ECO_PNR)/6_final.v: $(ECO_PNR)/6_final.odb

$(ECO)_equiv: private RTL_FILES := $(ECO_RTL_FILES)
$(ECO)_equiv: $(ECO_PNR)/6_final.v $(ECO_RTL_FILES)
	$(call equivalence,$(ECO_BUILD)/equiv,$<)

# bus error bench
# The patched bench and the four-state reset check run on the patched copy in the project's
# simulator. ECO_BENCH_RTL can name another RTL folder, such as a faulty copy for a negative
# control. Every run is made, and the target fails if any of them did.
ECO_BENCH_RTL ?= $(ECO_SRC)/rtl
ECO_SIM := $(ECO_BUILD)/sim

.PHONY: $(ECO)_sim $(ECO)_xcheck

$(ECO)_sim: $(ECO_SRC)/patched
	@mkdir -p $(ECO_SIM)
	printf '%s\n' $(RTL_FILES:rtl/%=$(ECO_BENCH_RTL)/%) $(SIM_MODELS) $(ECO_BENCH_FILES) > $(ECO_SIM)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("eco/$(ECO)/design.json"))["bench"]["plusargs"]))' > $(ECO_SIM)/runs.txt
	@rm -f $(ECO_SIM)/failed
	@while read -r plusargs; do \
		name=$$(echo $$plusargs | tr -d + | tr ' ' ,); \
		$(call simulate,$(ECO_SIM)/files.f,$(BENCH_TOP),$(SEED),$$plusargs,$(ECO_SIM)/$$name.log) \
			&& tail -n 1 $(ECO_SIM)/$$name.log | grep -qx 'BENCH PASS' \
			&& echo "pass $$plusargs" || { echo "FAIL $$plusargs: $$(grep -m 1 'BENCH FAIL' $(ECO_SIM)/$$name.log)"; touch $(ECO_SIM)/failed; }; \
	done < $(ECO_SIM)/runs.txt
	@test ! -e $(ECO_SIM)/failed

# ECO_XCHECK_DIR lets a later level keep the run in its own build folder
ECO_XCHECK_DIR ?= $(ECO_BUILD)

$(ECO)_xcheck: $(ECO_SRC)/patched
	@mkdir -p $(ECO_XCHECK_DIR)
	sed -e 's|^rtl/|$(ECO_BENCH_RTL)/|' -e 's|^tb/|$(ECO_SRC)/tb/|' $(ECO_SRC)/tb/srs_toa_xcheck.f > $(ECO_XCHECK_DIR)/xcheck.f
	$(call simulate,$(ECO_XCHECK_DIR)/xcheck.f,srs_toa_xcheck_tb,$(SEED),$(XCHECK_FLAGS),$(ECO_XCHECK_DIR)/xcheck.log) \
		&& tail -n 1 $(ECO_XCHECK_DIR)/xcheck.log | grep -qx 'XCHECK PASS' \
		&& echo "pass $(ECO)_xcheck" || { echo "FAIL $(ECO)_xcheck, see $(ECO_XCHECK_DIR)/xcheck.log"; exit 1; }

# release 1.2, the 1.1 RTL laid out again
# The patched RTL is synthesized as for 1.0 and laid out by the 1.0 stage scripts under the
# settings of each stage below, whose defaults repeat 1.0. The build starts only once both
# earlier layouts have given their release digests.
REC := recovery
REC_LEVEL := $(TOP)_$(REC)
REC_BUILD := $(BUILD)/$(REC)
REC_SYNTH := $(REC_BUILD)/synth
REC_NETLIST := $(REC_SYNTH)/$(TOP).v
REC_PNR := $(REC_BUILD)/pnr

$(eval $(call stamp_rule,$(REC_SYNTH)/inputs.sha256,eco/$(ECO)/design.json $(ECO_RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk))

$(REC_NETLIST): private RTL_FILES := $(ECO_RTL_FILES)
$(REC_NETLIST): $(REC_SYNTH)/inputs.sha256
	$(call synthesize,$(REC_SYNTH),)

$(REC)_synth: $(REC_NETLIST)

# A stage's settings are written to a file that its stamp covers, so a change of setting
# redoes the stage.
# $(1) script, $(2) stage, $(3) input, $(4) settings, $(5) further scripts, $(6) layout folder,
# $(7) netlist, $(8) target prefix, $(9) functional constraints of the level if not $(SDC), which
# source $(SDC)
define level_stage_rule
$(6)/$(2).settings: FORCE
	@mkdir -p $$(@D)
	@echo '$(4)' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(eval $(call stamp_rule,$(6)/$(2).sha256,$(3) $(6)/$(2).settings $(SDC) $(9) flow/common.tcl flow/$(1).tcl $(5) tools/tools.mk))

$(6)/$(2).odb: private PNR := $(6)
$(6)/$(2).odb: private NETLIST := $(7)
$(6)/$(2).odb: private SDC := $(or $(9),$(SDC))
$(6)/$(2).odb: $(6)/$(2).sha256
	$(4) $$(call place_and_route,flow/$(1).tcl,$(6)/$(2).log)

$(8)_$(1): $(6)/$(2).odb
endef

rec_stage_rule = $(call level_stage_rule,$(1),$(2),$(3),$(4),$(5),$(REC_PNR),$(REC_NETLIST),$(REC))

REC_SCAN := SCAN_STITCH=clock_tree
REC_HOLD := HOLD_DELAY_CELLS=1

$(eval $(call rec_stage_rule,floorplan,1_floorplan,$(REC_NETLIST) $(BUILD)/release_1.1.ok,,))
$(eval $(call rec_stage_rule,pdn,2_pdn,$(REC_PNR)/1_floorplan.odb,,))
$(eval $(call rec_stage_rule,place,3_place,$(REC_PNR)/2_pdn.odb,$(REC_SCAN),))
$(eval $(call rec_stage_rule,cts,4_cts,$(REC_PNR)/3_place.odb,$(REC_SCAN) $(REC_HOLD) SRAM_SPINE_STEP=100 SIZE_WEAK_DRIVERS=50,flow/scan_leaf.tcl flow/size_drivers.tcl))
$(eval $(call rec_stage_rule,route,5_route,$(REC_PNR)/4_cts.odb,$(REC_HOLD),))
$(eval $(call rec_stage_rule,eco,5_eco,$(REC_PNR)/5_route.odb,$(REC_HOLD),))
$(eval $(call rec_stage_rule,eco,5_recover,$(REC_PNR)/5_eco.odb,$(REC_HOLD) ECO_INPUT=5_eco ECO_OUTPUT=5_recover ECO_RECOVER=1,flow/recover.tcl))
$(eval $(call rec_stage_rule,final,6_final,$(REC_PNR)/5_recover.odb,FINAL_INPUT=5_recover,))

$(eval $(call gds_rule,$(REC_PNR)))

$(REC): $(REC_PNR)/6_final.gds $(REC_NETLIST)

# The 1.2 layout must give the digests of run 12, the record sign-off of release 1.2, before
# the 1.2 sign-off and the 1.3 build.
RELEASE_1_2_DIGEST := runs/release_1.2.sha256

$(eval $(call release_digest_rule,1.2,$(REC_PNR),$(RELEASE_1_2_DIGEST)))

release_layout: $(BUILD)/release_1.2.ok

# release 1.3, SRAM clock gating
# The 1.1 patches and then the gating patch are applied to a copy of rtl/ and tb/ under
# build/sram_gating/, which is synthesized as for 1.0 and laid out with the 1.2 flow and the
# macro gates. The build starts only once the 1.2 layout has given its release digests.
SG := sram_gating
SG_LEVEL := $(TOP)_$(SG)
SG_BUILD := $(BUILD)/$(SG)
SG_SRC := $(SG_BUILD)/src
SG_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/$(SG)/*.patch))
SG_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/$(SG)/design.json"))["files"]))')
SG_BENCH_FILES := $(BENCH_FILES:%=$(SG_SRC)/%)
SG_SYNTH := $(SG_BUILD)/synth
SG_NETLIST := $(SG_SYNTH)/$(TOP).v
SG_PNR := $(SG_BUILD)/pnr

$(eval $(call stamp_rule,$(SG_BUILD)/sources.sha256,$(SG_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.f)))

$(eval $(call patched_copy_rule,$(SG_SRC),$(SG_BUILD)/sources.sha256,$(SG_PATCHES)))

$(SG_RTL_FILES) $(SG_BENCH_FILES): $(SG_SRC)/patched ;

$(SG)_sources: $(SG_SRC)/patched

$(eval $(call stamp_rule,$(SG_SYNTH)/inputs.sha256,eco/$(SG)/design.json $(SG_RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk))

$(SG_NETLIST): private RTL_FILES := $(SG_RTL_FILES)
$(SG_NETLIST): $(SG_SYNTH)/inputs.sha256
	$(call synthesize,$(SG_SYNTH),)

$(SG)_synth: $(SG_NETLIST)

# the 1.2 settings, with each macro's gate placed beside its clock pin and hung on the spine
sg_stage_rule = $(call level_stage_rule,$(1),$(2),$(3),$(4),$(5),$(SG_PNR),$(SG_NETLIST),$(SG))
SG_GATES := SRAM_GATES=1

$(eval $(call sg_stage_rule,floorplan,1_floorplan,$(SG_NETLIST) $(BUILD)/release_1.2.ok,,))
$(eval $(call sg_stage_rule,pdn,2_pdn,$(SG_PNR)/1_floorplan.odb,,))
$(eval $(call sg_stage_rule,place,3_place,$(SG_PNR)/2_pdn.odb,$(REC_SCAN) $(SG_GATES),))
$(eval $(call sg_stage_rule,cts,4_cts,$(SG_PNR)/3_place.odb,$(REC_SCAN) $(REC_HOLD) SRAM_SPINE_STEP=100 SIZE_WEAK_DRIVERS=50 $(SG_GATES),flow/scan_leaf.tcl flow/size_drivers.tcl))
$(eval $(call sg_stage_rule,route,5_route,$(SG_PNR)/4_cts.odb,$(REC_HOLD),))
$(eval $(call sg_stage_rule,eco,5_eco,$(SG_PNR)/5_route.odb,$(REC_HOLD),))
$(eval $(call sg_stage_rule,eco,5_recover,$(SG_PNR)/5_eco.odb,$(REC_HOLD) ECO_INPUT=5_eco ECO_OUTPUT=5_recover ECO_RECOVER=1,flow/recover.tcl))
$(eval $(call sg_stage_rule,final,6_final,$(SG_PNR)/5_recover.odb,FINAL_INPUT=5_recover,))

$(eval $(call gds_rule,$(SG_PNR)))

$(SG): $(SG_PNR)/6_final.gds $(SG_NETLIST)

# The 1.3 layout must give the digests of run 14, the record sign-off of release 1.3, before
# the 1.3 sign-off and the 1.4 build.
RELEASE_1_3_DIGEST := runs/release_1.3.sha256

$(eval $(call release_digest_rule,1.3,$(SG_PNR),$(RELEASE_1_3_DIGEST)))

release_layout: $(BUILD)/release_1.3.ok

# release 1.3 bench
# The locked 1.1 bench runs on the 1.3 copy with the gating check bound into the buffer, which
# also counts the edges at each macro clock pin. SG_BENCH_RTL can name another RTL folder, such as
# a faulty copy. Every run is made, and the target fails if any of them did.
SG_BENCH_RTL ?= $(SG_SRC)/rtl
SG_CHECK := eco/$(SG)/sram_gating_check.sv
SG_SIM := $(SG_BUILD)/sim
SG_FULL_BENCH := $(SG_BUILD)/bench

.PHONY: $(SG)_sim $(SG)_bench $(SG)_xcheck

# The count lines follow the bench's verdict, so the verdict is read from the last other line.
# $(1) log folder, $(2) pattern of the plusargs to run, $(3) plusargs added to every run
define sg_bench_runs
	@mkdir -p $(1)
	printf '%s\n' $(SG_RTL_FILES:$(SG_SRC)/rtl/%=$(SG_BENCH_RTL)/%) $(SIM_MODELS) $(SG_CHECK) $(SG_BENCH_FILES) > $(1)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("eco/$(SG)/design.json"))["bench"]["plusargs"]))' \
		| grep -E '$(2)' > $(1)/runs.txt
	@rm -f $(1)/failed
	@while read -r plusargs; do \
		name=$$(echo $$plusargs | tr -d + | tr ' ' ,); \
		log=$(1)/$$name.log; \
		start=$$(date +%s); \
		$(call simulate,$(1)/files.f,$(BENCH_TOP),$(SEED),$$plusargs $(3),$$log) \
			&& grep -v '^gated edges ' $$log | tail -n 1 | grep -qx 'BENCH PASS' \
			&& grep -q '^gated edges total: ' $$log \
			&& echo "pass $$plusargs in $$(( $$(date +%s) - start )) s" \
			|| { reason=$$(grep -m 1 -o -e 'BENCH FAIL.*' -e 'macro clock edge without chip enable.*' $$log); \
				echo "FAIL $$plusargs: $${reason:-see $$log}"; echo "$$plusargs" >> $(1)/failed; }; \
	done < $(1)/runs.txt
	@test ! -e $(1)/failed || { echo "failed runs: $$(paste -sd , $(1)/failed)"; exit 1; }
endef

$(SG)_sim: $(SG_SRC)/patched $(SG_CHECK)
	$(call sg_bench_runs,$(SG_SIM),^\+test=(workload|stall))

$(SG)_bench: $(SG_SRC)/patched $(SG_CHECK)
	$(call sg_bench_runs,$(SG_FULL_BENCH),^\+test=)

# The four-state list predates the macro gates, so the gate and its cell model are added.
# SG_XCHECK_DIR lets a later level keep the run in its own build folder.
SG_XCHECK_DIR ?= $(SG_BUILD)

$(SG)_xcheck: $(SG_SRC)/patched
	@mkdir -p $(SG_XCHECK_DIR)
	{ sed -e 's|^rtl/|$(SG_BENCH_RTL)/|' -e 's|^tb/|$(SG_SRC)/tb/|' $(SG_SRC)/tb/srs_toa_xcheck.f; \
		grep -qx 'rtl/sram_clock_gate.sv' $(SG_SRC)/tb/srs_toa_xcheck.f || echo $(SG_BENCH_RTL)/sram_clock_gate.sv; \
		grep -qx 'sim/ICGx4DC_ASAP7_75t_L.sv' $(SG_SRC)/tb/srs_toa_xcheck.f || echo sim/ICGx4DC_ASAP7_75t_L.sv; \
	} > $(SG_XCHECK_DIR)/xcheck.f
	$(call simulate,$(SG_XCHECK_DIR)/xcheck.f,srs_toa_xcheck_tb,$(SEED),$(XCHECK_FLAGS),$(SG_XCHECK_DIR)/xcheck.log) \
		&& tail -n 1 $(SG_XCHECK_DIR)/xcheck.log | grep -qx 'XCHECK PASS' \
		&& echo "pass $(SG)_xcheck" || { echo "FAIL $(SG)_xcheck, see $(SG_XCHECK_DIR)/xcheck.log"; exit 1; }

# release 1.4, the 1.1 GHz speed grade
# The 1.3 sources, synthesized as for 1.0 under the 1.1 GHz functional constraints and laid out
# again with the 1.3 flow under the settings below, whose defaults repeat 1.3. The build starts
# only once the 1.3 layout has given its release digests.
SPG := speed_grade
SPG_LEVEL := $(TOP)_$(SPG)
SPG_BUILD := $(BUILD)/$(SPG)
SPG_SDC := constraints/$(TOP)_$(SPG)_func.sdc
SPG_SYNTH := $(SPG_BUILD)/synth
SPG_NETLIST := $(SPG_SYNTH)/$(TOP).v
SPG_PNR := $(SPG_BUILD)/pnr

$(eval $(call stamp_rule,$(SPG_SYNTH)/inputs.sha256,eco/$(SPG)/design.json $(SG_RTL_FILES) $(SPG_SDC) $(SDC) tools/synth.tcl tools/tools.mk))

$(SPG_NETLIST): private RTL_FILES := $(SG_RTL_FILES)
$(SPG_NETLIST): private SDC := $(SPG_SDC)
$(SPG_NETLIST): $(SPG_SYNTH)/inputs.sha256
	$(call synthesize,$(SPG_SYNTH),)

$(SPG)_synth: $(SPG_NETLIST)

spg_stage_rule = $(call level_stage_rule,$(1),$(2),$(3),$(4),$(5),$(SPG_PNR),$(SPG_NETLIST),$(SPG),$(SPG_SDC))

# CI lays out the 1.4 netlist without the older layouts, so it sets SPG_AFTER empty
SPG_AFTER ?= $(BUILD)/release_1.3.ok

$(eval $(call spg_stage_rule,floorplan,1_floorplan,$(SPG_NETLIST) $(SPG_AFTER),,))
$(eval $(call spg_stage_rule,pdn,2_pdn,$(SPG_PNR)/1_floorplan.odb,,))
$(eval $(call spg_stage_rule,place,3_place,$(SPG_PNR)/2_pdn.odb,$(REC_SCAN) $(SG_GATES),))
$(eval $(call spg_stage_rule,cts,4_cts,$(SPG_PNR)/3_place.odb,$(REC_SCAN) $(REC_HOLD) SRAM_SPINE_STEP=100 SIZE_WEAK_DRIVERS=50 $(SG_GATES) SRAM_LEAD_DELAY=1,flow/scan_leaf.tcl flow/size_drivers.tcl))
$(eval $(call spg_stage_rule,route,5_route,$(SPG_PNR)/4_cts.odb,$(REC_HOLD),))
$(eval $(call spg_stage_rule,eco,5_eco,$(SPG_PNR)/5_route.odb,$(REC_HOLD),))
$(eval $(call spg_stage_rule,eco,5_recover,$(SPG_PNR)/5_eco.odb,$(REC_HOLD) ECO_INPUT=5_eco ECO_OUTPUT=5_recover ECO_RECOVER=1 RECOVER_LOADS=1,flow/recover.tcl))
$(eval $(call spg_stage_rule,final,6_final,$(SPG_PNR)/5_recover.odb,FINAL_INPUT=5_recover,))

$(eval $(call gds_rule,$(SPG_PNR)))

$(SPG): $(SPG_PNR)/6_final.gds $(SPG_NETLIST)

# the digests of the 1.4 layout of run 17, the record sign-off of release 1.4
RELEASE_1_4_DIGEST := runs/release_1.4.sha256

$(eval $(call release_digest_rule,1.4,$(SPG_PNR),$(RELEASE_1_4_DIGEST)))

release_layout: $(BUILD)/release_1.4.ok

# release 1.4 bench
# The 1.3 bench runs with the gating check, at the clk period of the 1.4 design file.
SPG_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("eco/$(SPG)/design.json"))["clocks"][0]["period_ns"])')
SPG_SIM := $(SPG_BUILD)/sim

.PHONY: $(SPG)_sim

$(SPG)_sim: $(SG_SRC)/patched $(SG_CHECK)
	$(call sg_bench_runs,$(SPG_SIM),^\+test=(workload|stall),+period_ns=$(SPG_PERIOD_NS))

# release 1.5, spare cells
# The 1.4 sources and constraints, synthesized by the same script, laid out again with the 1.4
# flow and spare clusters fixed in place between global placement and legalization. The build
# starts only once the 1.4 layout has given its release digests.
SPR := spares
SPR_LEVEL := $(TOP)_$(SPR)
SPR_BUILD := $(BUILD)/$(SPR)
SPR_SYNTH := $(SPR_BUILD)/synth
SPR_NETLIST := $(SPR_SYNTH)/$(TOP).v
SPR_PNR := $(SPR_BUILD)/pnr

$(eval $(call stamp_rule,$(SPR_SYNTH)/inputs.sha256,eco/$(SPG)/design.json $(SG_RTL_FILES) $(SPG_SDC) $(SDC) tools/synth.tcl tools/tools.mk))

$(SPR_NETLIST): private RTL_FILES := $(SG_RTL_FILES)
$(SPR_NETLIST): private SDC := $(SPG_SDC)
$(SPR_NETLIST): $(SPR_SYNTH)/inputs.sha256
	$(call synthesize,$(SPR_SYNTH),)

$(SPR)_synth: $(SPR_NETLIST)

spr_stage_rule = $(call level_stage_rule,$(1),$(2),$(3),$(4),$(5),$(SPR_PNR),$(SPR_NETLIST),$(SPR),$(SPG_SDC))

# CI lays out the 1.5 netlist without the older layouts, so it sets SPR_AFTER empty
SPR_AFTER ?= $(BUILD)/release_1.4.ok
SPR_PLACE := $(REC_SCAN) $(SG_GATES) SPARES=1
SPR_HOLD := $(REC_HOLD) SHIFT_HOLD=1
SPR_CTS := $(REC_SCAN) $(SPR_HOLD) SRAM_SPINE_STEP=100 SIZE_WEAK_DRIVERS=50 $(SG_GATES) SRAM_LEAD_DELAY=1 SRAM_LEAD_AIM=23

$(eval $(call spr_stage_rule,floorplan,1_floorplan,$(SPR_NETLIST) $(SPR_AFTER),,))
$(eval $(call spr_stage_rule,pdn,2_pdn,$(SPR_PNR)/1_floorplan.odb,,))
$(eval $(call spr_stage_rule,place,3_place,$(SPR_PNR)/2_pdn.odb,$(SPR_PLACE),flow/spares.tcl))
$(eval $(call spr_stage_rule,cts,4_cts,$(SPR_PNR)/3_place.odb,$(SPR_CTS),flow/scan_leaf.tcl flow/size_drivers.tcl))
$(eval $(call spr_stage_rule,route,5_route,$(SPR_PNR)/4_cts.odb,$(SPR_HOLD),))
$(eval $(call spr_stage_rule,eco,5_eco,$(SPR_PNR)/5_route.odb,$(SPR_HOLD),))
$(eval $(call spr_stage_rule,eco,5_recover,$(SPR_PNR)/5_eco.odb,$(SPR_HOLD) ECO_INPUT=5_eco ECO_OUTPUT=5_recover ECO_RECOVER=1 RECOVER_LOADS=1,flow/recover.tcl))
$(eval $(call spr_stage_rule,final,6_final,$(SPR_PNR)/5_recover.odb,FINAL_INPUT=5_recover,))

$(SPR_PNR)/spares.txt: $(SPR_PNR)/3_place.odb

$(eval $(call gds_rule,$(SPR_PNR)))

$(SPR): $(SPR_PNR)/6_final.gds $(SPR_NETLIST)

# layout picture
# The README's picture is drawn from the GDS by KLayout and committed as doc/layout.png.
picture: $(PNR)/6_final.gds flow/picture.py
	klayout -zz -rd gds=$< -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=doc/layout.png \
		-rd width=600 -rd height=400 -rd lefs="$(LEF_FILES)" -r flow/picture.py

picture_$(REC): $(REC_PNR)/6_final.gds flow/picture.py
	klayout -zz -rd gds=$< -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=doc/$(REC)_layout.png \
		-rd width=840 -rd height=560 -rd lefs="$(LEF_FILES)" -r flow/picture.py

picture_$(SG): $(SG_PNR)/6_final.gds flow/picture.py
	klayout -zz -rd gds=$< -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=doc/$(SG)_layout.png \
		-rd width=600 -rd height=400 -rd lefs="$(LEF_FILES)" -r flow/picture.py

picture_$(SPG): $(SPG_PNR)/6_final.gds flow/picture.py
	klayout -zz -rd gds=$< -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=doc/$(SPG)_layout.png \
		-rd width=600 -rd height=400 -rd lefs="$(LEF_FILES)" -r flow/picture.py

# the 1.5 layout, with the spare cells outlined
picture_$(SPR): $(SPR_PNR)/6_final.gds flow/picture.py
	klayout -zz -rd gds=$< -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=doc/$(SPR)_layout.png \
		-rd width=900 -rd height=600 -rd marks=$(SPR_PNR)/6_final.def -rd prefix=spare_ \
		-rd lefs="$(LEF_FILES)" -r flow/picture.py

# the ECO window of release 1.1 (magenta), with the added cells outlined
ECO_PICTURE_BOX := 102 121 192.78 128.52
ECO_WINDOW = $(shell sed -n 's/^window \([0-9.]*\) \([0-9.]*\) \([0-9.]*\) \([0-9.]*\) um.*/\1 \2 \3 \4/p' $(ECO_PNR)/reports/5_eco_summary.rpt 2>/dev/null)

picture_$(ECO): $(ECO_PNR)/6_final.gds flow/picture.py
	klayout -zz -rd gds=$< -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=doc/$(ECO)_window.png \
		-rd width=1200 -rd height=110 -rd box="$(ECO_PICTURE_BOX)" -rd frame="$(ECO_WINDOW)" -rd marks=$(ECO_PNR)/6_final.def \
		-rd prefix=$(ECO)_ -rd lefs="$(LEF_FILES)" -r flow/picture.py

# hand-off views
# Every mode and corner is timed in a session of its own. The constraints are first resolved on
# the layout, and the timing models and reports then read the resolved files. make views also
# copies the LEF and the models into views/, where they are committed, and sign-off compares
# the committed copies with those just built.
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
VIEW_TIMING := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
# A func model is named by its corner alone, as in release 1.0, and a model of another mode
# also by the mode.
# $(1) views folder, $(2) further modes with timing models
view_models = $(VIEW_CORNERS:%=$(1)/$(TOP)_%.lib) \
	$(foreach mode,$(2),$(VIEW_CORNERS:%=$(1)/$(TOP)_$(mode)_%.lib))
view_files = $(addprefix $(1)/$(TOP),.gds .lef .v .spef _chains.txt) $(call view_models,$(1),$(2)) \
	$(VIEW_TIMING:%=$(1)/$(TOP)_%.sdc) $(VIEW_TIMING:%=$(1)/reports/%_summary.rpt) $(1)/reports/models.rpt
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

# $(1) views folder, $(2) mode
define mode_model_rule
$(1)/$(TOP)_$(2)_%.lib: $(1)/$(TOP)_$(2)_%.sdc flow/views.tcl
	VIEWS=$(1) VIEW_MODE=$(2) VIEW_CORNER=$$* $$(call place_and_route,flow/views.tcl,$(1)/logs/$(2)_$$*_lib.log)
endef

# $(1) views folder, $(2) layout folder, $(3) further modes with timing models (optional),
# $(4) functional constraints if not those of 1.0 (optional)
define views_rules
$(1)/%: private PNR := $(2)

$(1)/$(TOP)_%.sdc: $(2)/6_final.odb $(VIEW_MODES:%=constraints/$(TOP)_%.sdc) $(4) flow/common.tcl \
		flow/views_common.tcl flow/views_sdc.tcl
	@mkdir -p $(1)/logs
	VIEWS=$(1) VIEW_MODE=$$(call view_mode,$$*) VIEW_CORNER=$$(call view_corner,$$*) \
		VIEW_SDC=$$(if $$(and $(4),$$(filter func,$$(call view_mode,$$*))),$(4),constraints/$(TOP)_$$(call view_mode,$$*).sdc) \
		$$(call place_and_route,flow/views_sdc.tcl,$(1)/logs/$$*_sdc.log)

$(1)/$(TOP)_%.lib: $(1)/$(TOP)_func_%.sdc flow/views.tcl
	VIEWS=$(1) VIEW_CORNER=$$* $$(call place_and_route,flow/views.tcl,$(1)/logs/$$*_lib.log)

$(foreach mode,$(3),$(eval $(call mode_model_rule,$(1),$(mode))))

$(1)/$(TOP).lef: $(2)/6_final.odb flow/common.tcl flow/views_common.tcl flow/views_lef.tcl
	@mkdir -p $(1)/logs
	VIEWS=$(1) $$(call place_and_route,flow/views_lef.tcl,$(1)/logs/lef.log)

$(1)/reports/%_summary.rpt $(1)/reports/%_paths.rpt: $(1)/$(TOP)_%.sdc flow/views_timing.tcl
	VIEWS=$(1) VIEW_MODE=$$(call view_mode,$$*) VIEW_CORNER=$$(call view_corner,$$*) \
		$$(call place_and_route,flow/views_timing.tcl,$(1)/logs/$$*_timing.log)

# the models are read back together, to see that each corner and mode carries its own figures
$(1)/reports/models.rpt: $(call view_models,$(1),$(3)) $(1)/$(TOP).v flow/views_check.tcl
	VIEWS=$(1) MODEL_MODES="func $(3)" $$(call place_and_route,flow/views_check.tcl,$(1)/logs/models.log)

$(1)/$(TOP)_chains.txt: $(2)/6_final.odb scripts/scan_chains.tcl
	@mkdir -p $(1)/logs
	DESIGN_FILE=$(2)/6_final.odb CHAIN_FILE=$$@ \
		$$(call place_and_route,scripts/scan_chains.tcl,$(1)/logs/chains.log)

$(1)/$(TOP).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/$(TOP).v $(1)/$(TOP).spef: $(1)/$(TOP).%: $(2)/6_final.odb
	@mkdir -p $$(@D)
	cp $(2)/6_final.$$* $$@
endef

VIEWS := $(BUILD)/views
VIEW_FILES := $(call view_files,$(VIEWS))
COMMITTED_VIEWS := $(addprefix views/$(TOP),.lef $(VIEW_CORNERS:%=_%.lib))

$(eval $(call views_rules,$(VIEWS),$(PNR)))

views/%: $(VIEWS)/%
	cp $< $@

# The 1.1 abstract must equal the 1.0 one and is not copied. Its timing models have committed
# copies of their own.
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_FILES := $(call view_files,$(ECO_VIEWS))
ECO_COMMITTED_VIEWS := $(VIEW_CORNERS:%=views/$(ECO)/$(TOP)_%.lib)

$(eval $(call views_rules,$(ECO_VIEWS),$(ECO_PNR)))

views/$(ECO)/%: $(ECO_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# The 1.2 abstract must equal the 1.0 one too, and its timing models have committed copies.
REC_VIEWS := $(REC_BUILD)/views
REC_VIEW_FILES := $(call view_files,$(REC_VIEWS))
REC_COMMITTED_VIEWS := $(VIEW_CORNERS:%=views/$(REC)/$(TOP)_%.lib)

$(eval $(call views_rules,$(REC_VIEWS),$(REC_PNR)))

views/$(REC)/%: $(REC_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# The 1.3 timing models cover the shift mode as well, and all six have committed copies
# under views/$(SG)/.
SG_VIEWS := $(SG_BUILD)/views
SG_VIEW_FILES := $(call view_files,$(SG_VIEWS),shift)
SG_COMMITTED_VIEWS := $(call view_models,views/$(SG),shift)

$(eval $(call views_rules,$(SG_VIEWS),$(SG_PNR),shift))

views/$(SG)/%: $(SG_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# The 1.4 views are timed at 1.1 GHz, and its six models have committed copies under
# views/$(SPG)/.
SPG_VIEWS := $(SPG_BUILD)/views
SPG_VIEW_FILES := $(call view_files,$(SPG_VIEWS),shift)
SPG_COMMITTED_VIEWS := $(call view_models,views/$(SPG),shift)

$(eval $(call views_rules,$(SPG_VIEWS),$(SPG_PNR),shift,$(SPG_SDC)))

views/$(SPG)/%: $(SPG_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

.PHONY: $(SPG)_views
$(SPG)_views: $(SPG_VIEW_FILES) $(SPG_COMMITTED_VIEWS)

# The 1.5 views are those of 1.4 at the new layout, with the spare list for the metal fix, which
# is committed beside the six models under views/$(SPR)/.
SPR_VIEWS := $(SPR_BUILD)/views
SPR_SPARE_LIST := $(TOP)_spares.txt
SPR_VIEW_FILES := $(call view_files,$(SPR_VIEWS),shift) $(SPR_VIEWS)/$(SPR_SPARE_LIST)
SPR_COMMITTED_VIEWS := $(call view_models,views/$(SPR),shift) views/$(SPR)/$(SPR_SPARE_LIST)

$(eval $(call views_rules,$(SPR_VIEWS),$(SPR_PNR),shift,$(SPG_SDC)))

$(SPR_VIEWS)/$(SPR_SPARE_LIST): $(SPR_PNR)/spares.txt
	@mkdir -p $(@D)
	cp $< $@

views/$(SPR)/%: $(SPR_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

.PHONY: $(SPR)_views
$(SPR)_views: $(SPR_VIEW_FILES) $(SPR_COMMITTED_VIEWS)

views: $(VIEW_FILES) $(COMMITTED_VIEWS) $(ECO_VIEW_FILES) $(ECO_COMMITTED_VIEWS) $(REC_VIEW_FILES) $(REC_COMMITTED_VIEWS) \
	$(SG_VIEW_FILES) $(SG_COMMITTED_VIEWS) $(SPG_VIEW_FILES) $(SPG_COMMITTED_VIEWS) $(SPR_VIEW_FILES) $(SPR_COMMITTED_VIEWS)

# sign-off
# The command judges the layout, and the project's own checks cover the rest. Every check runs, and
# the target fails on any miss that signoff/pending does not list under the check's name.

# The kit ships its cell models in the RVT flavour only, so the LVT and SLVT names are made by renaming.
$(BUILD)/scan/cells_%.v: $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

$(BUILD)/scan/files.f: $(BUILD)/scan/cells_L.v $(BUILD)/scan/cells_SL.v $(PNR)/6_final.odb tb/scan_shift_tb.sv
	printf '%s\n' $(BUILD)/scan/cells_L.v $(BUILD)/scan/cells_SL.v sim/fakeram_256x64.sv \
		$(PNR)/6_final.v tb/scan_shift_tb.sv > $@

$(ECO_BUILD)/scan/files.f: $(BUILD)/scan/cells_L.v $(BUILD)/scan/cells_SL.v $(ECO_PNR)/6_final.odb $(ECO_SRC)/patched
	@mkdir -p $(@D)
	printf '%s\n' $(BUILD)/scan/cells_L.v $(BUILD)/scan/cells_SL.v sim/fakeram_256x64.sv \
		$(ECO_PNR)/6_final.v $(ECO_SRC)/tb/scan_shift_tb.sv > $@

$(REC_BUILD)/scan/files.f: $(BUILD)/scan/cells_L.v $(BUILD)/scan/cells_SL.v $(REC_PNR)/6_final.odb $(ECO_SRC)/patched
	@mkdir -p $(@D)
	printf '%s\n' $(BUILD)/scan/cells_L.v $(BUILD)/scan/cells_SL.v sim/fakeram_256x64.sv \
		$(REC_PNR)/6_final.v $(ECO_SRC)/tb/scan_shift_tb.sv > $@

# $(1) check, $(2) name; a miss fails unless signoff/pending lists the name
own_check = $(1) && echo "pass $(2)" || { grep -q '^$(2) ' signoff/pending && echo "open $(2)" || { echo "FAIL $(2)"; touch $(CHECKS_FAILED); }; }

# The layouts are built first, in order of release and at the thread count of their digests. The
# six levels share no build folder, so they are then judged SIGNOFF_JOBS at a time with the
# SIGNOFF_THREADS split between them, the longest first. Two at a time keep the memory of their
# sign-off runs within the machine's. The target fails at the end if any level had a miss.
SIGNOFF_JOBS ?= 2
SIGNOFF_THREADS ?= $(shell nproc)
SIGNOFF_LEVELS := signoff_$(ECO) signoff_$(TOP) signoff_$(SPR) signoff_$(SPG) signoff_$(SG) signoff_$(REC)
LEVEL_THREADS = $(shell echo $$(( $(SIGNOFF_THREADS) / $(SIGNOFF_JOBS) > 0 ? $(SIGNOFF_THREADS) / $(SIGNOFF_JOBS) : 1 )))

.PHONY: signoff_levels
signoff:
	$(MAKE) release_layout $(SPR)
	$(MAKE) -j $(SIGNOFF_JOBS) --output-sync=target signoff_levels NUM_THREADS=$(LEVEL_THREADS)
	@test ! -e $(BUILD)/own_checks.failed -a ! -e $(ECO_BUILD)/own_checks.failed -a ! -e $(REC_BUILD)/own_checks.failed \
		-a ! -e $(SG_BUILD)/own_checks.failed -a ! -e $(SPG_BUILD)/own_checks.failed -a ! -e $(SPR_BUILD)/own_checks.failed

signoff_levels: $(SIGNOFF_LEVELS)

signoff_$(TOP): private CHECKS_FAILED := $(BUILD)/own_checks.failed
signoff_$(TOP): $(NETLIST) $(PNR)/6_final.gds $(BUILD)/scan/files.f $(VIEW_FILES) $(BUILD)/release_1.0.ok
	@mkdir -p $(BUILD)/sim
	rm -f $(CHECKS_FAILED) $(BUILD)/scan/chains.txt
	signoff run signoff/$(TOP).toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || touch $(CHECKS_FAILED)
	@$(call own_check,DESIGN_FILE=$(PNR)/6_final.def CHAIN_FILE=$(BUILD)/scan/chains.txt $(call place_and_route,scripts/scan_chains.tcl,$(BUILD)/scan/chains.log),scan_chains)
	@$(call own_check,$(call simulate_gates,$(BUILD)/scan/files.f,scan_shift_tb,$(SEED),+chains=$(BUILD)/scan/chains.txt,$(BUILD)/scan/shift.log),scan_shift)
	@$(call own_check,$(call simulate,tb/srs_toa_xcheck.f,srs_toa_xcheck_tb,$(SEED),,$(BUILD)/sim/xcheck.log),xcheck)
	@$(call own_check,DESIGN_FILE=$(PNR)/6_final.def $(call place_and_route,scripts/check_vt_share.tcl,$(BUILD)/vt_share.log),vt_share)
	@$(call own_check,DESIGN_FILE=$(PNR)/6_final.def $(call place_and_route,scripts/check_clock_gating.tcl,$(BUILD)/clock_gating.log),clock_gating)
	@$(call own_check,DESIGN_FILE=$(PNR)/6_final.def $(call place_and_route,scripts/check_clocks.tcl,$(BUILD)/clock_balance.log),clock_balance)

# the ECO level's project checks run on its own layout and patched sources, with the floorplan
# check added because the ECO places cells
signoff_$(ECO): private CHECKS_FAILED := $(ECO_BUILD)/own_checks.failed
signoff_$(ECO): private PNR := $(ECO_PNR)
signoff_$(ECO): private NETLIST := $(ECO_NETLIST)
signoff_$(ECO): $(ECO_NETLIST) $(ECO_PNR)/6_final.gds $(ECO_BUILD)/scan/files.f $(ECO_VIEW_FILES) $(BUILD)/release_1.1.ok
	rm -f $(CHECKS_FAILED) $(ECO_BUILD)/scan/chains.txt
	signoff run signoff/$(ECO_LEVEL).toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || touch $(CHECKS_FAILED)
	@$(call own_check,DESIGN_FILE=$(PNR)/6_final.def CHAIN_FILE=$(ECO_BUILD)/scan/chains.txt $(call place_and_route,scripts/scan_chains.tcl,$(ECO_BUILD)/scan/chains.log),$(ECO)_scan_chains)
	@$(call own_check,$(call simulate_gates,$(ECO_BUILD)/scan/files.f,scan_shift_tb,$(SEED),+chains=$(ECO_BUILD)/scan/chains.txt,$(ECO_BUILD)/scan/shift.log),$(ECO)_scan_shift)
	@$(call own_check,$(MAKE) -s --no-print-directory $(ECO)_xcheck > /dev/null,$(ECO)_xcheck)
	@$(call own_check,DESIGN_FILE=$(PNR)/6_final.def $(call place_and_route,scripts/check_vt_share.tcl,$(ECO_BUILD)/vt_share.log),$(ECO)_vt_share)
	@$(call own_check,DESIGN_FILE=$(PNR)/6_final.def $(call place_and_route,scripts/check_clock_gating.tcl,$(ECO_BUILD)/clock_gating.log),$(ECO)_clock_gating)
	@$(call own_check,DESIGN_FILE=$(PNR)/6_final.def $(call place_and_route,scripts/check_clocks.tcl,$(ECO_BUILD)/clock_balance.log),$(ECO)_clock_balance)
	@$(call own_check,CHECK_STAGE=6_final $(call place_and_route,scripts/check_floorplan.tcl,$(ECO_BUILD)/floorplan.log),$(ECO)_floorplan)
	@$(call own_check,$(MAKE) -s --no-print-directory $(ECO)_equiv,$(ECO)_equiv)

# The 1.2 level's project checks run on its own layout. The chain check of the floorplan script
# runs on the clock-tree and final databases, where the chains exist, and the hold buffers are
# bounded by class.
HOLD_BUFFER_BOUNDS := HOLD_BUFFER_MAX_TOTAL=2500 HOLD_BUFFER_MAX_SCAN=200

signoff_$(REC): private CHECKS_FAILED := $(REC_BUILD)/own_checks.failed
signoff_$(REC): private PNR := $(REC_PNR)
signoff_$(REC): private NETLIST := $(REC_NETLIST)
signoff_$(REC): $(REC_NETLIST) $(REC_PNR)/6_final.gds $(REC_BUILD)/scan/files.f $(REC_VIEW_FILES) $(BUILD)/release_1.2.ok
	rm -f $(CHECKS_FAILED) $(REC_BUILD)/scan/chains.txt
	signoff run signoff/$(REC_LEVEL).toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || touch $(CHECKS_FAILED)
	@$(call own_check,DESIGN_FILE=$(PNR)/6_final.def CHAIN_FILE=$(REC_BUILD)/scan/chains.txt $(call place_and_route,scripts/scan_chains.tcl,$(REC_BUILD)/scan/chains.log),$(REC)_scan_chains)
	@$(call own_check,$(call simulate_gates,$(REC_BUILD)/scan/files.f,scan_shift_tb,$(SEED),+chains=$(REC_BUILD)/scan/chains.txt,$(REC_BUILD)/scan/shift.log),$(REC)_scan_shift)
	@$(call own_check,$(MAKE) -s --no-print-directory $(ECO)_xcheck ECO_XCHECK_DIR=$(REC_BUILD) > /dev/null,$(REC)_xcheck)
	@$(call own_check,DESIGN_FILE=$(PNR)/6_final.def $(call place_and_route,scripts/check_vt_share.tcl,$(REC_BUILD)/vt_share.log),$(REC)_vt_share)
	@$(call own_check,DESIGN_FILE=$(PNR)/6_final.def $(call place_and_route,scripts/check_clock_gating.tcl,$(REC_BUILD)/clock_gating.log),$(REC)_clock_gating)
	@$(call own_check,DESIGN_FILE=$(PNR)/6_final.def $(call place_and_route,scripts/check_clocks.tcl,$(REC_BUILD)/clock_balance.log),$(REC)_clock_balance)
	@$(call own_check,$(MAKE) -s --no-print-directory $(REC)_chains,$(REC)_chains)
	@$(call own_check,$(MAKE) -s --no-print-directory $(REC)_hold_buffers,$(REC)_hold_buffers)

# These targets have no built prerequisites, so that in the sign-off's copy of the project a
# fault's damaged database is judged as it is and never rebuilt.
CHAIN_FAULTS := chain_one_longer missing_lockup
FAULT_STAGE ?= 4_cts
CHAIN_STAGES ?= 4_cts 6_final

# $(1) target prefix, $(2) build folder, $(3) layout folder, $(4) netlist, $(5) settings of the
# chain check, $(6) functional constraints if not $(SDC), $(7) further faults
define layout_checks
.PHONY: $(1)_chains $(1)_hold_buffers $(CHAIN_FAULTS:%=$(1)_fault_%) $(7:%=$(1)_fault_%)
$(1)_chains $(1)_hold_buffers $(CHAIN_FAULTS:%=$(1)_fault_%) $(7:%=$(1)_fault_%): private PNR := $(3)
$(1)_chains $(1)_hold_buffers $(CHAIN_FAULTS:%=$(1)_fault_%) $(7:%=$(1)_fault_%): private NETLIST := $(4)
$(1)_chains $(1)_hold_buffers $(CHAIN_FAULTS:%=$(1)_fault_%) $(7:%=$(1)_fault_%): private SDC := $(or $(6),$(SDC))

$(1)_chains:
	@for stage in $$(CHAIN_STAGES); do \
		CHECK_STAGE=$$$$stage $(5) $$(call place_and_route,scripts/check_floorplan.tcl,$(2)/floorplan_$$$$stage.log) \
			&& echo "pass scan chains at $$$$stage" \
			|| { grep -e '^MISS' -e 'check FAILED' $(2)/floorplan_$$$$stage.log || tail -n 5 $(2)/floorplan_$$$$stage.log; exit 1; }; \
	done

$(1)_hold_buffers:
	@$$(HOLD_BUFFER_BOUNDS) DESIGN_FILE=$(3)/6_final.odb \
		$$(call place_and_route,scripts/report_hold_buffers.tcl,$(2)/hold_buffers.log); \
		status=$$$$?; grep '^HOLD BUFFERS' $(2)/hold_buffers.log || tail -n 5 $(2)/hold_buffers.log; exit $$$$status

$(CHAIN_FAULTS:%=$(1)_fault_%) $(7:%=$(1)_fault_%): $(1)_fault_%: tests/faults/%.tcl
	DESIGN_FILE=$(3)/$$(FAULT_STAGE).odb $$(call place_and_route,$$<,$(2)/fault_$$*.log)
endef

$(eval $(call layout_checks,$(REC),$(REC_BUILD),$(REC_PNR),$(REC_NETLIST)))

# The 1.3 level's project checks are those of 1.2 on its own layout, with every macro clock pin
# behind a gate of its own, the gating check of the bench runs and the proof of the final
# netlist against the 1.3 RTL.
# The 1.3 netlist is smaller than the one that sized the frozen outline, so its chain check
# holds the core to the 460 rows of that outline rather than to the start utilization.
$(eval $(call layout_checks,$(SG),$(SG_BUILD),$(SG_PNR),$(SG_NETLIST),FROZEN_ROWS=460))

# the project checks of a level with gated macros on the 1.3 sources, after the sign-off command
# $(1) target prefix, $(2) build folder, $(3) layout folder, $(4) netlist, $(5) synthesis folder,
# $(6) view files, $(7) functional constraints, $(8) settings of the clock balance check,
# $(9) digest check of the release before, $(10) further recipe lines
define gated_level_checks
$(2)/scan/files.f: $(BUILD)/scan/cells_L.v $(BUILD)/scan/cells_SL.v $(3)/6_final.odb $(SG_SRC)/patched
	@mkdir -p $$(@D)
	printf '%s\n' $(BUILD)/scan/cells_L.v $(BUILD)/scan/cells_SL.v sim/fakeram_256x64.sv \
		$(3)/6_final.v $(SG_SRC)/tb/scan_shift_tb.sv > $$@

$(3)/6_final.v: $(3)/6_final.odb

.PHONY: $(1)_equiv signoff_$(1)
$(1)_equiv: private RTL_FILES := $(SG_RTL_FILES)
$(1)_equiv: private SYNTH := $(5)
$(1)_equiv: $(3)/6_final.v $(SG_RTL_FILES)
	$$(call equivalence,$(2)/equiv,$$<)

signoff_$(1): private CHECKS_FAILED := $(2)/own_checks.failed
signoff_$(1): private PNR := $(3)
signoff_$(1): private NETLIST := $(4)
signoff_$(1): private SDC := $(7)
signoff_$(1): $(4) $(3)/6_final.gds $(2)/scan/files.f $(6) $(9)
	rm -f $$(CHECKS_FAILED) $(2)/scan/chains.txt
	signoff run signoff/$(TOP)_$(1).toml -j $$(NUM_THREADS) $$(SIGNOFF_FLAGS) || touch $$(CHECKS_FAILED)
	@$$(call own_check,DESIGN_FILE=$$(PNR)/6_final.def CHAIN_FILE=$(2)/scan/chains.txt $$(call place_and_route,scripts/scan_chains.tcl,$(2)/scan/chains.log),$(1)_scan_chains)
	@$$(call own_check,$$(call simulate_gates,$(2)/scan/files.f,scan_shift_tb,$$(SEED),+chains=$(2)/scan/chains.txt,$(2)/scan/shift.log),$(1)_scan_shift)
	@$$(call own_check,$$(MAKE) -s --no-print-directory $(SG)_xcheck SG_XCHECK_DIR=$(2) > /dev/null,$(1)_xcheck)
	@$$(call own_check,$$(MAKE) -s --no-print-directory $(1)_sim > /dev/null,$(1)_sim)
	@$$(call own_check,DESIGN_FILE=$$(PNR)/6_final.def $$(call place_and_route,scripts/check_vt_share.tcl,$(2)/vt_share.log),$(1)_vt_share)
	@$$(call own_check,GATED_MACROS=8 DESIGN_FILE=$$(PNR)/6_final.def $$(call place_and_route,scripts/check_clock_gating.tcl,$(2)/clock_gating.log),$(1)_clock_gating)
	@$$(call own_check,$(8)DESIGN_FILE=$$(PNR)/6_final.def $$(call place_and_route,scripts/check_clocks.tcl,$(2)/clock_balance.log),$(1)_clock_balance)
	@$$(call own_check,$$(MAKE) -s --no-print-directory $(1)_chains,$(1)_chains)
	@$$(call own_check,$$(MAKE) -s --no-print-directory $(1)_hold_buffers,$(1)_hold_buffers)
	@$$(call own_check,$$(MAKE) -s --no-print-directory $(1)_equiv,$(1)_equiv)$(10)
endef

$(eval $(call gated_level_checks,$(SG),$(SG_BUILD),$(SG_PNR),$(SG_NETLIST),$(SG_SYNTH),$(SG_VIEW_FILES),$(SDC),,$(BUILD)/release_1.3.ok))

# The 1.4 level's project checks are those of 1.3 on the 1.4 layout, timed at 1.1 GHz where a
# check reads the constraints, with the SRAM lead bounded. Its outline is the frozen one of 460
# rows too.
$(eval $(call layout_checks,$(SPG),$(SPG_BUILD),$(SPG_PNR),$(SPG_NETLIST),FROZEN_ROWS=460,$(SPG_SDC)))
$(eval $(call gated_level_checks,$(SPG),$(SPG_BUILD),$(SPG_PNR),$(SPG_NETLIST),$(SPG_SYNTH),$(SPG_VIEW_FILES),$(SPG_SDC),SRAM_LEAD_MIN=35 ,$(BUILD)/release_1.4.ok))

# The 1.5 level's project checks are those of 1.4 on the 1.5 layout, with the lead bounded at 50 ps
# too, the spare check on the clock-tree and final databases against the committed spare list,
# and the four-state run of the final netlist.
SPARE_FAULTS := spare_cluster_missing spare_input_on_net axi_register_south endpoint_unconstrained
SPARE_STAGES ?= 4_cts 6_final
SPR_SIM := $(SPR_BUILD)/sim

.PHONY: $(SPR)_sim $(SPR)_spares
$(SPR)_sim: $(SG_SRC)/patched $(SG_CHECK)
	$(call sg_bench_runs,$(SPR_SIM),^\+test=(workload|stall),+period_ns=$(SPG_PERIOD_NS))

# no built prerequisites, as for the chain check, so that a fault's damaged database is judged
$(SPR)_spares: private PNR := $(SPR_PNR)
$(SPR)_spares: private NETLIST := $(SPR_NETLIST)
$(SPR)_spares: private SDC := $(SPG_SDC)
$(SPR)_spares:
	@for stage in $(SPARE_STAGES); do \
		SPARE_LIST=views/$(SPR)/$(SPR_SPARE_LIST) DESIGN_FILE=$(SPR_PNR)/$$stage.odb \
			$(call place_and_route,scripts/check_spares.tcl,$(SPR_BUILD)/spares_$$stage.log) \
			&& echo "pass spare check at $$stage" \
			|| { grep -e '^MISS' -e '^SPARE CHECK' $(SPR_BUILD)/spares_$$stage.log | head -n 20 || tail -n 5 $(SPR_BUILD)/spares_$$stage.log; exit 1; }; \
	done

# The four-state run of a final netlist with spares starts every register, latch and SRAM from a
# random known state in copies of the models, and the spare flops and clock gates from unknown,
# so that an unknown at a port or in a register after reset can only come from a spare.
# SPR_XCHECK_NETLIST can name another netlist, such as a damaged copy, and the copies and the log
# go to SPR_XCHECK_BUILD.
SPR_XCHECK_NETLIST ?= $(SPR_PNR)/6_final.v
SPR_XCHECK_BUILD ?= $(SPR_BUILD)/gate_xcheck
SPR_XCHECK_TIMEOUT ?= 600

.PHONY: $(SPR)_gate_xcheck
$(SPR)_gate_xcheck: $(SPR_XCHECK_NETLIST) $(BUILD)/scan/cells_L.v $(BUILD)/scan/cells_SL.v sim/fakeram_256x64.sv \
		eco/$(SPR)/gate_xcheck_tb.sv scripts/gate_xcheck_models.py
	python3 scripts/gate_xcheck_models.py --cells $(BUILD)/scan/cells_L.v $(BUILD)/scan/cells_SL.v \
		--sram sim/fakeram_256x64.sv --netlist $(SPR_XCHECK_NETLIST) --out $(SPR_XCHECK_BUILD)
	printf '%s\n' eco/$(SPR)/gate_xcheck_tb.sv $(addprefix $(SPR_XCHECK_BUILD)/,cells.v fakeram_256x64.sv netlist.v) \
		> $(SPR_XCHECK_BUILD)/files.f
	timeout $(SPR_XCHECK_TIMEOUT) $(call simulate_gates,$(SPR_XCHECK_BUILD)/files.f,gate_xcheck_tb,$(SEED),$$(cat $(SPR_XCHECK_BUILD)/plusargs),$(SPR_XCHECK_BUILD)/sim.log) \
		&& tail -n 1 $(SPR_XCHECK_BUILD)/sim.log | grep -qx 'GATE XCHECK PASS' \
		&& echo "pass $(SPR)_gate_xcheck" \
		|| { echo "FAIL $(SPR)_gate_xcheck, see $(SPR_XCHECK_BUILD)/sim.log"; tail -n 1 $(SPR_XCHECK_BUILD)/sim.log; exit 1; }

# The sign-off's timer shuts the spare clock gates in both modes, so the shift hops into and out of
# the spare flops are timed here in the shift mode, where the layout tool's timer clocks them.
.PHONY: $(SPR)_spare_hops
$(SPR)_spare_hops: private PNR := $(SPR_PNR)
$(SPR)_spare_hops: private NETLIST := $(SPR_NETLIST)
$(SPR)_spare_hops: private SDC := constraints/$(TOP)_shift.sdc
$(SPR)_spare_hops:
	@DESIGN_FILE=$(SPR_PNR)/6_final.odb \
		$(call place_and_route,scripts/check_spare_hops.tcl,$(SPR_BUILD)/spare_hops.log); \
		status=$$?; grep -e '^MISS' -e '^SPARE HOPS' $(SPR_BUILD)/spare_hops.log | head -n 20 || tail -n 5 $(SPR_BUILD)/spare_hops.log; exit $$status

# The unconstrained endpoints of the final database in each mode of the sign-off, with the spare
# clock gates held shut as the sign-off's timer takes them, must be exactly the SPR_SPARE_FED scan
# inputs of functional registers that spare flops feed. No built prerequisites, so that a fault's
# damaged database is judged.
SPR_SPARE_FED := 13
SPR_MODES := func:$(SPG_SDC) shift:constraints/$(TOP)_shift.sdc

.PHONY: $(SPR)_unconstrained
$(SPR)_unconstrained: private PNR := $(SPR_PNR)
$(SPR)_unconstrained: private NETLIST := $(SPR_NETLIST)
$(SPR)_unconstrained: private SDC = $$sdc
$(SPR)_unconstrained:
	@for entry in $(SPR_MODES); do \
		mode=$${entry%%:*}; sdc=$${entry#*:}; \
		MODE=$$mode SPARE_FED=$(SPR_SPARE_FED) DESIGN_FILE=$(SPR_PNR)/6_final.odb \
			$(call place_and_route,scripts/check_unconstrained.tcl,$(SPR_BUILD)/unconstrained_$$mode.log) \
			|| { grep -e '^MISS' -e '^UNCONSTRAINED' $(SPR_BUILD)/unconstrained_$$mode.log | head -n 20 || tail -n 5 $(SPR_BUILD)/unconstrained_$$mode.log; exit 1; }; \
		grep '^UNCONSTRAINED' $(SPR_BUILD)/unconstrained_$$mode.log; \
	done

define spr_further_checks

	@$$(call own_check,$$(MAKE) -s --no-print-directory $(SPR)_spares,$(SPR)_spares)
	@$$(call own_check,$$(MAKE) -s --no-print-directory $(SPR)_gate_xcheck,$(SPR)_gate_xcheck)
	@$$(call own_check,$$(MAKE) -s --no-print-directory $(SPR)_spare_hops,$(SPR)_spare_hops)
	@$$(call own_check,$$(MAKE) -s --no-print-directory $(SPR)_unconstrained,$(SPR)_unconstrained)
endef

$(eval $(call layout_checks,$(SPR),$(SPR_BUILD),$(SPR_PNR),$(SPR_NETLIST),FROZEN_ROWS=460,$(SPG_SDC),$(SPARE_FAULTS)))
$(eval $(call gated_level_checks,$(SPR),$(SPR_BUILD),$(SPR_PNR),$(SPR_NETLIST),$(SPR_SYNTH),$(SPR_VIEW_FILES),$(SPG_SDC),SRAM_LEAD_MIN=35 SRAM_LEAD_MAX=50 ,$(BUILD)/release_1.4.ok,$(spr_further_checks)))

# simulation
# Every plusargs entry of design.json is one run of the testbench.
$(BUILD)/sim/files.f: design.json $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $@

$(BUILD)/sim/runs.txt: design.json
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@

sim: $(BUILD)/sim/files.f $(BUILD)/sim/runs.txt
	test -s $(BUILD)/sim/runs.txt
	while read -r plusargs; do \
		name=$$(echo $$plusargs | tr -d + | tr ' ' ,); \
		$(call simulate,$(BUILD)/sim/files.f,$(BENCH_TOP),$(SEED),$$plusargs,$(BUILD)/sim/$$name.log) \
			&& tail -n 1 $(BUILD)/sim/$$name.log | grep -qx 'BENCH PASS' \
			&& echo "pass $$plusargs" || { echo "FAIL $$plusargs, see $(BUILD)/sim/$$name.log"; exit 1; }; \
	done < $(BUILD)/sim/runs.txt

# the SRAM model alone, in a directed access test
SRAM_MODEL := sim/fakeram_256x64.sv

sram_model: $(SRAM_MODEL) tb/fakeram_256x64_tb.sv
	@mkdir -p $(BUILD)/sim
	printf '%s\n' $^ > $(BUILD)/sim/sram_model.f
	$(call simulate,$(BUILD)/sim/sram_model.f,fakeram_256x64_tb,$(SEED),,$(BUILD)/sim/sram_model.log) \
		&& tail -n 1 $(BUILD)/sim/sram_model.log | grep -qx 'BENCH PASS' \
		&& echo "pass sram_model" || { echo "FAIL sram_model, see $(BUILD)/sim/sram_model.log"; exit 1; }

# equivalence of the placed netlist against the RTL
$(PNR)/3_place.v: $(PNR)/3_place.odb

equiv: $(PNR)/3_place.v
	$(call equivalence,$(BUILD)/equiv,$<)

# constraints and taps on the placed design
early: $(PNR)/3_place.def
	signoff run signoff/$(TOP).toml --early $< -j $(NUM_THREADS) --out $(BUILD)/signoff_early

$(PNR)/3_place.def: $(PNR)/3_place.odb

# the 1.4 netlist against the RTL once the clock-tree stage has stitched the chains, and the
# constraints and taps of the placed layout
$(SPG_PNR)/4_cts.v: $(SPG_PNR)/4_cts.odb
$(SPG_PNR)/3_place.def: $(SPG_PNR)/3_place.odb

.PHONY: $(SPG)_cts_equiv $(SPG)_early
$(SPG)_cts_equiv: private RTL_FILES := $(SG_RTL_FILES)
$(SPG)_cts_equiv: private SYNTH := $(SPG_SYNTH)
$(SPG)_cts_equiv: $(SPG_PNR)/4_cts.v $(SG_RTL_FILES)
	$(call equivalence,$(SPG_BUILD)/equiv_cts,$<)

$(SPG)_early: $(SPG_PNR)/3_place.def
	signoff run signoff/$(SPG_LEVEL).toml --early $< -j $(NUM_THREADS) --out $(SPG_BUILD)/signoff_early

# the same for the 1.5 layout, whose clock-tree netlist carries the spares on the chains
$(SPR_PNR)/4_cts.v: $(SPR_PNR)/4_cts.odb
$(SPR_PNR)/3_place.def: $(SPR_PNR)/3_place.odb

.PHONY: $(SPR)_cts_equiv $(SPR)_early
$(SPR)_cts_equiv: private RTL_FILES := $(SG_RTL_FILES)
$(SPR)_cts_equiv: private SYNTH := $(SPR_SYNTH)
$(SPR)_cts_equiv: $(SPR_PNR)/4_cts.v $(SG_RTL_FILES)
	$(call equivalence,$(SPR_BUILD)/equiv_cts,$<)

$(SPR)_early: $(SPR_PNR)/3_place.def
	signoff run signoff/$(SPR_LEVEL).toml --early $< -j $(NUM_THREADS) --out $(SPR_BUILD)/signoff_early

# continuous integration
# The function checks of every level, and the newest level's flow through the clock tree with its
# spare check, early sign-off, floorplan and chain checks and the proof of its clock-tree netlist.
# The layouts of the older levels and their digests are left to make signoff. Once the patched
# sources are made, three lanes run side by side: the function checks of 1.0; those of 1.1, 1.3
# and 1.4; and the 1.5 flow with CI_THREADS threads of its own, followed by the 1.5 function
# checks. Every step runs, each result line gives the step's time, and the last line counts them.
ci_step = { start=$$(date +%s); { $(1); } > $(BUILD)/ci/$(2).log 2>&1 && echo "pass $(2), $$(( $$(date +%s) - start )) s" || { echo "FAIL $(2), $$(( $$(date +%s) - start )) s, see $(BUILD)/ci/$(2).log"; echo $(2) >> $(BUILD)/ci/failed; }; }
ci_function = signoff run signoff/$(1).toml --only lock$(comma)design$(comma)bench -j $(NUM_THREADS) --out $(BUILD)/signoff_ci_$(1)
CI_THREADS ?= $(NUM_THREADS)
CI_STEPS := 16

ci_lane_1.0 = \
	$(call ci_step,python3 model/check_model.py,model); \
	$(call ci_step,$(MAKE) -s sram_model,sram_model); \
	$(call ci_step,signoff run signoff/$(TOP).toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(NUM_THREADS) --out $(BUILD)/signoff_ci,signoff_function)

ci_lane_1.1_1.4 = \
	$(call ci_step,$(call ci_function,$(ECO_LEVEL)),signoff_$(ECO)_function); \
	$(call ci_step,$(MAKE) -s $(ECO)_sim,$(ECO)_sim); \
	$(call ci_step,$(call ci_function,$(SG_LEVEL)),signoff_$(SG)_function); \
	$(call ci_step,$(MAKE) -s $(SG)_sim && $(MAKE) -s $(SG)_xcheck,$(SG)_sim); \
	$(call ci_step,$(call ci_function,$(SPG_LEVEL)),signoff_$(SPG)_function)

ci_lane_1.5 = \
	$(call ci_step,$(MAKE) $(SPR)_cts SPR_AFTER= NUM_THREADS=$(CI_THREADS),$(SPR)_clock_tree); \
	$(call ci_step,$(MAKE) $(SPR)_cts_equiv SPR_AFTER= NUM_THREADS=$(CI_THREADS),$(SPR)_equivalence); \
	$(call ci_step,$(MAKE) $(SPR)_early SPR_AFTER= NUM_THREADS=$(CI_THREADS),signoff_$(SPR)_early); \
	$(call ci_step,$(MAKE) -s $(SPR)_chains CHAIN_STAGES=4_cts NUM_THREADS=$(CI_THREADS),$(SPR)_floorplan); \
	$(call ci_step,$(MAKE) -s $(SPR)_spares SPARE_STAGES=4_cts NUM_THREADS=$(CI_THREADS),$(SPR)_spare_check); \
	$(call ci_step,$(call ci_function,$(SPR_LEVEL)),signoff_$(SPR)_function); \
	$(call ci_step,$(MAKE) -s $(SPR)_sim,$(SPR)_sim)

test:
	@rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci && touch $(BUILD)/ci/failed
	@$(call ci_step,$(MAKE) -s $(ECO)_sources $(SG)_sources,sources)
	@{ $(ci_lane_1.0); } & { $(ci_lane_1.1_1.4); } & { $(ci_lane_1.5); }; wait
	@echo "$$(( $(CI_STEPS) - $$(wc -l < $(BUILD)/ci/failed) )) passed, $$(wc -l < $(BUILD)/ci/failed) failed"
	@test ! -s $(BUILD)/ci/failed

clean:
	rm -rf $(SYNTH) $(PNR) $(VIEWS) $(BUILD)/sim $(BUILD)/scan $(BUILD)/equiv $(BUILD)/signoff $(BUILD)/signoff_ci \
		$(BUILD)/signoff_early $(BUILD)/*.log $(BUILD)/own_checks.failed $(BUILD)/release_1.0.* $(BUILD)/release_1.1.* $(BUILD)/release_1.2.* $(BUILD)/release_1.3.* $(BUILD)/release_1.4.* $(CHOICES) $(ECO_BUILD) $(REC_BUILD) $(SG_BUILD) $(SPG_BUILD) $(SPR_BUILD)
