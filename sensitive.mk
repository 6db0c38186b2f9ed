# Nets into asynchronous set and reset pins and into the SRAMs, on the final layouts of both revisions

SENSITIVE_BUILD ?= build/sensitive_nets
# Largest bump, as a share of VDD, on a net that must hold still or on an SRAM clock, and on a reset net that stands high
SENSITIVE_LIMIT ?= 0.30
SENSITIVE_LIMIT_HIGH ?= 0.37

.PHONY: sensitive-nets sensitive-nets-base sensitive-nets-eco sensitive-nets-bad

# The check reads a saved final layout and its parasitics as they stand, so it names them as files and never rebuilds them.
# Arguments: name, layout folder, functional and shift constraints, limit, limit for nets that stand high (default
# SENSITIVE_LIMIT_HIGH)
sensitive_check = mkdir -p $(SENSITIVE_BUILD) && rm -f $(SENSITIVE_BUILD)/$(1).tsv $(SENSITIVE_BUILD)/$(1).log && \
	for file in $(2)/final.odb $(2)/spef/final.max.spef $(2)/spef/final.min.spef; do \
		test -f $$file || { echo "sensitive-nets: no $$file"; exit 1; }; done && \
	(FLOW_BUILD=$(2) SDC_FUNC=$(3) SDC_SHIFT=$(4) SENSITIVE_LIMIT=$(5) SENSITIVE_LIMIT_HIGH=$(or $(6),$(SENSITIVE_LIMIT_HIGH)) \
		SENSITIVE_OUT=$(SENSITIVE_BUILD)/$(1).tsv \
		$(call layout_check,$(SENSITIVE_BUILD)/$(1).log,flow/sensitive_nets.tcl))

sensitive-nets-base:
	@$(call sensitive_check,base,$(B),$(SDC_FUNC),$(SDC_SHIFT),$(SENSITIVE_LIMIT))

sensitive-nets-eco:
	@$(call sensitive_check,eco,$(ECO),$(ECO_SDC_FUNC),$(ECO_SDC_SHIFT),$(SENSITIVE_LIMIT))

# Both revisions run, and the target fails at the end if either has a net over the limit.
sensitive-nets:
	@failed=0; \
	($(call sensitive_check,base,$(B),$(SDC_FUNC),$(SDC_SHIFT),$(SENSITIVE_LIMIT))) || failed=1; \
	($(call sensitive_check,eco,$(ECO),$(ECO_SDC_FUNC),$(ECO_SDC_SHIFT),$(SENSITIVE_LIMIT))) || failed=1; \
	exit $$failed

# Under limits of 0.05 the check must fail, and name the least disturbed reset net above that limit, which passes
# under the normal limits. The findings of this planted case go to a file of their own, not to the output, where they
# would read as faults of the layout.
sensitive-nets-bad:
	@if $(call sensitive_check,bad,$(B),$(SDC_FUNC),$(SDC_SHIFT),0.05,0.05) > $(SENSITIVE_BUILD)/bad.findings; then \
		cat $(SENSITIVE_BUILD)/bad.findings; echo "sensitive-nets-bad: the check passed under a limit of 0.05"; exit 1; fi
	@net=$$(awk -F'\t' '$$2 == "async" && $$24 > 0.05 { net = $$1 } END { print net }' $(SENSITIVE_BUILD)/bad.tsv); \
	test -n "$$net" || { echo "sensitive-nets-bad: no reset net above 0.05 in $(SENSITIVE_BUILD)/bad.tsv"; exit 1; }; \
	grep -qF "check: limit FAILED: $$net " $(SENSITIVE_BUILD)/bad.log || { \
		echo "sensitive-nets-bad: $$net was not reported over the limit"; exit 1; }; \
	echo "sensitive-nets-bad: as planted, the check failed under a limit of 0.05, on $$(grep -c '^check: limit FAILED' \
		$(SENSITIVE_BUILD)/bad.findings) nets, $$net among them (findings in $(SENSITIVE_BUILD)/bad.findings)"
