# synthesis of the reference for a later release
# The macro of tools.mk with another script, which sources tools/synth.tcl unchanged.
# $(1) output folder, $(2) script
synthesize_script = $(subst tools/synth.tcl,$(2),$(call synthesize,$(1),))

# $(1) output folder: the 1.0 synthesis again, with its operator choices written to choices.txt
synthesize_choices = $(call synthesize_script,$(1),tools/synth_choices.tcl)

# $(1) output folder, $(2) choices file: the synthesis with the operators built as the choices tell
synthesize_like = export SYNTH_LIKE=$(2); $(call synthesize_script,$(1),tools/synth_like.tcl)

# $(1) choices of the 1.0 run, $(2) folder of the reference, $(3) report
# The note that counts the operators built alike, then the lines of the 1.0 choices that the
# reference did not repeat, then those that only the reference has.
choices_report = { grep -h 'FLOW-063' $(2)/synth.log || echo 'no FLOW-063 note in $(2)/synth.log'; \
	echo 'not followed (line of the 1.0 choices):'; \
	awk 'NR == FNR {seen[$$1]; next} !($$1 in seen) {print FNR ": " $$0}' $(2)/choices.txt $(1); \
	echo 'new (line of the reference choices):'; \
	awk 'NR == FNR {seen[$$1]; next} !($$1 in seen) {print FNR ": " $$0}' $(1) $(2)/choices.txt; } > $(3) && \
	grep -q 'FLOW-063' $(3)
