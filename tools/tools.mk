# synthesis
# $(1) output folder, $(2) parameter overrides such as LANES=9
synthesize = mkdir -p $(1) && \
	SYNTH_OUT=$(1) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC) \
	SYNTH_LIBERTY="$(LIBERTY_SLOW)" SYNTH_LEF="$(LEF_FILES)" SYNTH_THREADS=$(NUM_THREADS) \
	SYNTH_PARAMETERS="$(2)" \
	gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1

# layout stage
# $(1) script, $(2) log
# Hold repair keeps nothing in hand at endpoints that already meet the margin, which otherwise
# get padding too.
place_and_route = BUILD=$(PNR) NETLIST=$(NETLIST) SDC=$(SDC) THREADS=$(NUM_THREADS) \
	HOLD_REPAIR_OPTIONS=-hold_missed_only \
	PLATFORM_DIR=$(PLATFORM_DIR) laypnr -exit $(1) > $(2) 2>&1

# simulation
# $(1) file list, $(2) top, $(3) seed, $(4) plusargs, $(5) log
simulate = poppy sim --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1

# a netlist with the kit's cell models, without their timing
simulate_gates = poppy sim -nospecify -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1

# equivalence of a placed netlist against the RTL
comma := ,
liberty_list = $(subst $() ,$(comma) ,$(patsubst %,'%',$(LIBERTY_SLOW)))

# $(1) working folder, $(2) netlist
# The scan outputs are taken off both sides because the RTL ties them low, and scan_en is held at 0.
equivalence = rm -rf $(1) && mkdir -p $(1)/in && \
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIBERTY_SLOW)) --remove-port scan_out \
		--findings $(1)/in/ref.found -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 && \
	python3 tools/drop_output.py scan_out < $(2) > $(1)/in/net.v && \
	cp -r $(SYNTH)/stages $(1)/in/stages && \
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBERTY@|$(liberty_list)|" -e 's|@THREADS@|$(NUM_THREADS)|' \
		tools/eqcheck.yaml.in > $(1)/job.yaml && \
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1
